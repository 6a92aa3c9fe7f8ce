source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The repair reads the extraction that sign-off made of this routed layout,
# one file for each corner, so that it mends the paths that sign-off reports.
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {![file exists $spef_dir/$file]} { utl::error FLW 980 "no sign-off parasitics at $spef_dir/$file" }
  read_spef -corner $corner $spef_dir/$file
}

proc report_corner_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 981 [format "%s, %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_corner_slack "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SNAPSHOT
# Cells and the pins of every net before the repair, so that only new and
# resized cells are legalized and only nets whose pins changed are routed again.
proc cell_state {inst} {
  set box [$inst getBBox]
  list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  lsort $pins
}

proc routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set pins_before [dict create]
foreach net [routed_signal_nets] { dict set pins_before [$net getName] [net_pins $net] }

# A round run again after GRT-0183 (flow/eco_rounds.sh) halves the layer
# adjustments, which leaves the incremental route more room, and routes the
# clock nets that the router named without their rule.
if {[info exists ::env(ECO_PLAIN_NETS)]} {
  foreach {layer adjustment} {Metal2 0.33 Metal3 0.25 Metal4 0.08 Metal5 0.08} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# REPAIR, CLOCK LEAVES OR A FUNCTIONAL CHANGE
if {[info exists ::env(ECO_EDIT_TCL)]} {
  source $::env(ECO_EDIT_TCL)
} elseif {[info exists ::env(ECO_CLOCK_MOVES)]} {
  source $::env(FLOW_DIR)/eco_clock.tcl
} else {
  source $::env(FLOW_DIR)/eco_repair.tcl
}

# SRAM INPUT DIODES
source $::env(FLOW_DIR)/sram_diodes.tcl
place_sram_diodes

# LEGALIZATION
# Cells that kept their master and place are locked, so that legalization
# moves only new and resized cells and the extraction stays true elsewhere.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
check_sram_diodes
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
utl::info FLW 982 "$added cells added by the repair, [llength $locked] cells locked during legalization"
report_corner_slack "after repair, sign-off parasitics and estimates"

# NETS TO ROUTE AGAIN
# Only nets whose pins changed, moved or were resized lose their wires.
set rerouted 0
foreach net [routed_signal_nets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}

# Read back at the SRAMs' off-grid pins, a wire with a diagonal step stops
# the router with DRT-1010 (run r08), so such nets are routed again too.
proc diagonal_step {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} { return 1 }
      set last $point
    }
  }
  return 0
}

set diagonal 0
foreach net [routed_signal_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![diagonal_step $wire]} continue
  odb::dbWire_destroy $wire
  incr diagonal
}

# Read back, the clock tree's wires of double width and spacing were left
# open on 20 rib nets that sign-off could not extract (trial on r10), so every
# net with a non-default rule is routed again.
set wide 0
foreach net [routed_signal_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  odb::dbWire_destroy $wire
  if {[info exists ::env(ECO_PLAIN_NETS)] && [$net getName] in $::env(ECO_PLAIN_NETS)} {
    $net setNonDefaultRule NULL
  }
  incr wide
}
utl::info FLW 983 "$rerouted nets routed again, $diagonal more for a diagonal step and $wide with a non-default rule"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} { utl::error FLW 984 "nets left unrouted after the repair" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
