set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop_on_failures {} {
  if {$::failures} {
    puts "scan_flush: $::failures failed before simulation"
    exit 1
  }
}

# Input ports and cell outputs on a net.
proc net_drivers {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { lappend drivers "port [$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]" }
  }
  return $drivers
}

foreach name {SCAN_ODB SCAN_LIST SCAN_NETLIST SCAN_ARGS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
stop_on_failures
foreach name {SCAN_ODB SCAN_LIST} {
  if {![file exists $::env($name)]} { fail "$::env($name) is missing" }
}
stop_on_failures

# DATABASE
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {[info exists ::env(SCAN_DAMAGE)]} { source $::env(SCAN_DAMAGE) }

# SPARE FLOPS
# Spare flops are told apart by name. They belong to no chain: data, scan
# data and scan enable sit on tie-low nets and the clear on a tie-high net.
set scan_flops 0
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    incr scan_flops
  }
}

set ties {D {low sg13g2_tielo L_LO} SCD {low sg13g2_tielo L_LO} SCE {low sg13g2_tielo L_LO} RESET_B {high sg13g2_tiehi L_HI}}
foreach inst $spares {
  dict for {pin tie} $ties {
    lassign $tie level cell output
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      fail "spare flop [$inst getName] $pin is not connected, not tied $level"
      continue
    }
    set drivers [net_drivers $net]
    if {$drivers ne [list "$cell $output"]} {
      if {![llength $drivers]} { set drivers nothing }
      fail "spare flop [$inst getName] $pin is on net [$net getName] driven by [join $drivers {, }], not tied $level"
    }
  }
}
puts "scan_flush: [llength $spares] spare flops"

# CHAIN LENGTHS
# The stitch lists each chain as "chain INDEX CLOCK FLOPS" followed by its
# flops, one an indented line. The simulation must see every pattern come out
# after exactly that many shift edges.
set lengths [dict create]
set index ""
set unread {}
set handle [open $::env(SCAN_LIST)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock flops]} {
    dict set lengths $index $flops
  } elseif {$index ne "" && [regexp {^  (\S+)$} $line -> flop]} {
    if {[string match spare_* $flop]} { fail "chain $index lists spare flop $flop" }
  } elseif {$line ne ""} {
    lappend unread $number
  }
}
close $handle
if {[llength $unread]} {
  fail "$::env(SCAN_LIST) has [llength $unread] lines that are neither a chain nor a flop, the first is line [lindex $unread 0]"
}

set listed 0
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $lengths $index]} { fail "$::env(SCAN_LIST) lists no chain $index"; continue }
  incr listed [dict get $lengths $index]
}
if {[dict size $lengths] != 8} { fail "$::env(SCAN_LIST) lists [dict size $lengths] chains, not 8" }
if {$listed != $scan_flops} { fail "the chains list $listed flops, the netlist has $scan_flops scan flops that are not spares" }
stop_on_failures

# NETLIST
write_verilog $::env(SCAN_NETLIST)
set handle [open $::env(SCAN_ARGS) w]
dict for {index flops} $lengths { puts $handle "+chain$index=$flops" }
close $handle
puts "scan_flush: [dict size $lengths] chains, $scan_flops scan flops, netlist written"
