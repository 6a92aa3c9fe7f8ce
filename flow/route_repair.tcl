source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Nets that global routing sent around the SRAM columns came out of detailed
# routing far longer than their estimate, so slew, capacitance and setup are
# repaired once more on extracted parasitics, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_route_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_repair.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Every signal net's pins with their cell, orientation and place, to find the
# nets that resizing, buffering and legalization touch.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# REPAIR
remove_fillers
global_route -start_incremental
set before [net_pins]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The router keeps a net's old wires, so each net whose pins changed or moved
# loses them here and is routed again.
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 961 "$touched routed nets changed by the repair"

# Reading back its own wires at off-grid SRAM and port pins, the router stops
# with DRT-1010 (non-orthogonal wire), so those nets are routed afresh too.
set pin_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set at_pin [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set at_pin 1 }
  }
  if {$at_pin} {
    odb::dbWire_destroy [$net getWire]
    incr pin_nets
  }
}
utl::info FLW 962 "$pin_nets nets at SRAM and port pins routed afresh"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# ROUTE AGAIN
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_route_repair.sdc
