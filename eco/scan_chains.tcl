# Chain listing of a layout, traced from each scan_in port through the scan
# data pins to its scan_out port, in the stitch's format.
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach name {CHAINS_ODB CHAINS_LIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHAINS_DAMAGE)]} { source $::env(CHAINS_DAMAGE) }
set chain_count 8

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Every scan data pin or scan_out port that a net reaches through buffers
# and delay cells.
proc scan_ends {net} {
  set ends {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ends $bterm }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend ends $iterm
      } elseif {[is_repeater $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $ends
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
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

# SPARE FLOPS
# Spare flops are told apart by name. They belong to no chain: data, scan
# data and scan enable sit on tie-low nets and the clear on a tie-high net.
set scan_flops 0
set spares {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[is_spare $inst]} {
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

# CHAINS
set listing [open $::env(CHAINS_LIST).part w]
set visited [dict create]
set listed 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  while {1} {
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      fail "chain $index: after [llength $flops] flops the path reaches [llength $ends] scan data pins or ports, not one"
      break
    }
    set end [lindex $ends 0]
    if {[string match scan_out* [$end getName]]} {
      if {[$end getName] ne "scan_out\[$index\]"} { fail "chain $index ends at [$end getName]" }
      break
    }
    set inst [$end getInst]
    if {[dict exists $visited [$inst getName]]} {
      fail "chain $index: [$inst getName] is reached twice"
      break
    }
    if {[is_spare $inst]} { fail "chain $index reaches spare flop [$inst getName]" }
    dict set visited [$inst getName] $index
    lappend flops [$inst getName]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $index: [$inst getName] has no Q net"
      break
    }
  }
  if {[llength $clocks] != 1} { fail "chain $index runs on the clocks [join $clocks {, }]" }
  puts $listing "chain $index [lindex $clocks 0] [llength $flops]"
  foreach flop $flops { puts $listing "  $flop" }
  puts "chain $index on [join $clocks {, }]: [llength $flops] flops"
  incr listed [llength $flops]
}
close $listing
if {$listed != $scan_flops} { fail "the chains hold $listed flops, the layout has $scan_flops scan flops that are not spares" }
puts "scan_chains: [llength $spares] spare flops"
if {$failures} {
  file delete $::env(CHAINS_LIST).part
  puts "scan_chains: $failures failed"
  exit 1
}
file rename -force $::env(CHAINS_LIST).part $::env(CHAINS_LIST)
puts "scan_chains: $chain_count chains, $listed flops, listing written"
