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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}

# CHAIN LENGTHS
# The stitch lists each chain as "chain INDEX CLOCK FLOPS". The simulation
# must see every pattern come out after exactly that many shift edges.
set lengths [dict create]
set handle [open $::env(SCAN_LIST)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock flops]} { dict set lengths $index $flops }
}
close $handle

set listed 0
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $lengths $index]} { fail "$::env(SCAN_LIST) lists no chain $index"; continue }
  incr listed [dict get $lengths $index]
}
if {[dict size $lengths] != 8} { fail "$::env(SCAN_LIST) lists [dict size $lengths] chains, not 8" }
if {$listed != $scan_flops} { fail "the chains list $listed flops, the netlist has $scan_flops scan flops" }
stop_on_failures

# NETLIST
write_verilog $::env(SCAN_NETLIST)
set handle [open $::env(SCAN_ARGS) w]
dict for {index flops} $lengths { puts $handle "+chain$index=$flops" }
close $handle
puts "scan_flush: [dict size $lengths] chains, $scan_flops scan flops, netlist written"
