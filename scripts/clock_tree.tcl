set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop_on_failures {} {
  if {$::failures} {
    puts "clock_tree: $::failures failed"
    exit 1
  }
}
proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set insertion_limit 3.0                   ;# ns, at the slow corner
set skew_limit 0.6
set fanout_limit 8                        ;# the cells' Liberty limit

foreach name {TREE_ODB SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
stop_on_failures
foreach path [list $::env(TREE_ODB) $::env(SDC)] {
  if {![file exists $path]} { fail "$path is missing" }
}
stop_on_failures

# LIBRARIES
set corner [env_or CORNER slow]
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} { fail "unknown corner $corner"; stop_on_failures }
lassign [dict get $corner_files $corner] cell_lib sram_suffix
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

# DATABASE AND CONSTRAINTS
# A routed layout is timed with sign-off's extraction of it. Before routing
# the wires are estimated from placement with the platform's layer values.
# The constraints bring the 5% derates.
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
if {[info exists ::env(TREE_DAMAGE)]} { source $::env(TREE_DAMAGE) }
if {[info exists ::env(TREE_SPEF_DIR)]} {
  set spef [file join $::env(TREE_SPEF_DIR) [dict get {slow slow_1p08V_125C.spef typ typ_1p20V_25C.spef fast fast_1p32V_m40C.spef} $corner]]
  if {![file exists $spef]} { fail "no extraction at $spef"; stop_on_failures }
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# Walk from the core_clk port through buffers, inverters and clock gates. A
# register or SRAM clock pin is a sink, gated when a clock gate lies on its way.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no core_clk port net"; stop_on_failures }
set queue [list [list [$port getNet] 0]]
set visited [dict create]
set sinks {}
set tree_pins {}
set buffers 0
set gates 0
set widest {"" 0}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gated
  if {$net eq "NULL"} continue
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_pins $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]

    # Antenna diodes on routed clock nets are loads, not sinks.
    if {[string match sg13g2_antenna* $master]} continue
    incr loads
    if {[string match sg13g2_*lgcp* $master]} {
      if {$pin ne "CLK"} { fail "core_clk reaches [$inst getName]/$pin, the enable of a clock gate"; continue }
      incr gates
      lappend tree_pins $iterm
      lappend queue [list [output_net $inst] 1]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      incr buffers
      lappend tree_pins $iterm
      lappend queue [list [output_net $inst] $gated]
    } elseif {[string match *CLK $pin]} {
      lappend sinks [list $iterm $gated [[$inst getMaster] isBlock]]
      lappend tree_pins $iterm
    } else {
      fail "core_clk reaches [$inst getName]/$pin, which is no clock pin"
    }
  }
  if {$loads > [lindex $widest 1]} { set widest [list [$net getName] $loads] }
}

# A net that still drives a whole domain means that the tree was never built.
if {$buffers == 0 || [lindex $widest 1] > 64} {
  fail "no clock tree: net [lindex $widest 0] drives [lindex $widest 1] clock pins, $buffers buffers on core_clk"
}
if {![llength $sinks]} { fail "core_clk reaches no register" }
stop_on_failures
set spare_sinks [llength [lsearch -all -glob [lmap sink $sinks { [[lindex $sink 0] getInst] getName }] spare_*]]
puts "core_clk: [llength $sinks] sinks ($spare_sinks spare flops), $buffers buffers and inverters, $gates clock gates, corner $corner"
puts "largest fanout: [lindex $widest 1] on [lindex $widest 0], limit $fanout_limit"
if {[lindex $widest 1] > $fanout_limit} { fail "net [lindex $widest 0] drives [lindex $widest 1] clock pins, over $fanout_limit" }

# ARRIVALS
# Late and early arrivals of the rising edge, with the derates of the
# constraints applied, are the insertion delay of each sink.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc arrival_ns {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { return "" }
  expr {[$path arrival] * 1e9}
}

set groups [dict create ungated {} gated {} sram {} all {}]
set listing ""
if {[info exists ::env(TREE_LISTING)]} { set listing [open $::env(TREE_LISTING) w] }
foreach sink $sinks {
  lassign $sink iterm gated is_sram
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { fail "the timer does not know $name"; continue }
  set late [arrival_ns $pin max]
  set early [arrival_ns $pin min]
  if {$late eq "" || $early eq ""} { fail "no clock arrives at $name"; continue }
  set entry [list $name $late $early]
  dict lappend groups [expr {$gated ? "gated" : "ungated"}] $entry
  if {$is_sram} { dict lappend groups sram $entry }
  dict lappend groups all $entry
  if {$listing ne ""} { puts $listing [format "%s\t%s\t%.4f\t%.4f" $name [expr {$gated ? "gated" : "ungated"}] $late $early] }
}
if {$listing ne ""} { close $listing }
stop_on_failures

puts [format "%-10s %6s %9s %9s %9s %9s" group sinks "late min" "late max" skew "early min"]
dict for {group entries} $groups {
  if {![llength $entries]} {
    puts [format "%-10s %6d" $group 0]
    continue
  }
  set by_late [lsort -real -index 1 $entries]
  set low [lindex $by_late 0 1]
  set high [lindex $by_late end 1]
  set early_low [lindex [lsort -real -index 2 $entries] 0 2]
  puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $entries] $low $high [expr {$high - $low}] $early_low]
  if {$group eq "all"} {
    set first [lindex $by_late 0 0]
    set last [lindex $by_late end 0]
    set insertion $high
    set skew [expr {$high - $low}]
  }
}

if {$corner eq "slow"} {
  if {$insertion > $insertion_limit} {
    fail [format "insertion delay %.3f ns at %s, over %.1f ns" $insertion $last $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %.3f ns between %s and %s, over %.1f ns" $skew $first $last $skew_limit]
  }
}

# CLOCK SLEW
# Only where the constraints limit the slew on clock paths. Every pin of the
# tree is held to the smallest such limit.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set slew_limit ""
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  foreach word [lrange $line 1 end] {
    if {[string is double -strict $word]} {
      if {$slew_limit eq "" || $word < $slew_limit} { set slew_limit $word }
      break
    }
  }
}
if {$slew_limit eq ""} {
  puts "clock slew: the constraints set no set_max_transition -clock_path, not checked"
} else {
  set worst {"" 0.0}
  set over 0
  foreach iterm $tree_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "the timer does not know $name"; continue }
    set vertex [lindex [$pin vertices] end]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
    if {$slew > [lindex $worst 1]} { set worst [list $name $slew] }
    if {$slew > $slew_limit} { incr over }
  }
  puts [format "clock slew at %s: worst %.3f ns at %s, limit %.3f ns, %d of %d pins over" \
    $corner [lindex $worst 1] [lindex $worst 0] $slew_limit $over [llength $tree_pins]]
  if {$over} { fail [format "%d clock pins over the %.3f ns slew limit at %s" $over $slew_limit $corner] }
}

stop_on_failures
puts "clock_tree: passed"
