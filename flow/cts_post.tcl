set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# LEAF BUFFERS
# Walk the ungated part of the tree from the core_clk port. A leaf buffer is
# one whose output net reaches a register clock pin.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

set root [[$block findBTerm core_clk] getNet]
set queue [list $root]
set leaf_buffers {}
set leaf_nets {}
set loads [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  set inputs 0
  set reaches_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
      lappend queue [output_net [$iterm getInst]]
    } elseif {[$master isSequential]} {
      set reaches_register 1
    }
  }
  dict set loads [$net getName] $inputs
  if {$reaches_register && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set buffer [$driver getInst]
      set feed [[$buffer findITerm A] getNet]
      lassign [$buffer getLocation] x y
      lappend leaf_buffers [list $x $y $feed]
      lappend leaf_nets [list $x $y $net]
    }
  }
}
if {![llength $leaf_buffers]} { utl::error FLW 952 "no leaf buffers found under core_clk" }

# SRAM CLOCK PINS
# Each SRAM's clock pins join the net that feeds the nearest leaf buffer with
# room under the fanout limit, within 150 um, so they are clocked one buffer
# ahead of the registers around them. The earlier edge adds hold margin at the
# SRAM inputs and read time at the capture flops, well inside the skew budget.
set reach [expr {150 * $dbu}]
set by_sram [dict create]
foreach iterm $::sram_clock_pins { dict lappend by_sram [[$iterm getInst] getName] $iterm }
dict for {name pins} $by_sram {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach leaf $leaf_buffers {
    lassign $leaf x y feed
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $feed]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign $candidate distance net
    if {$distance > $reach} break
    if {[dict get $loads [$net getName]] + [llength $pins] <= $fanout_limit} {
      set chosen $net
      break
    }
  }

  # With no feeding net in reach, the pins join the nearest leaf net with
  # room, level with its registers, rather than pull a long clock wire.
  if {$chosen eq ""} {
    set ranked {}
    foreach leaf $leaf_nets {
      lassign $leaf x y net
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    foreach candidate [lsort -integer -index 0 $ranked] {
      lassign $candidate distance net
      if {[dict get $loads [$net getName]] + [llength $pins] <= $fanout_limit} {
        set chosen $net
        break
      }
    }
  }
  if {$chosen eq ""} { utl::error FLW 953 "no tree net with room for the clock pins of $name" }
  foreach iterm $pins { $iterm connect $chosen }
  dict incr loads [$chosen getName] [llength $pins]
  utl::info FLW 954 [format "%s clock on %s, %.0f um from its leaf buffer" $name [$chosen getName] [expr {double($distance) / $dbu}]]
}

proc report_corner_slack {} {
  foreach corner {slow fast} {
    utl::info FLW 955 [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack

# TIMING REPAIR
# Setup first, at the slow corner, then hold at both corners.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack
