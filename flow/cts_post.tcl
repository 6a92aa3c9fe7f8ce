# BALANCE
source $::env(FLOW_DIR)/clock_tree_balance.tcl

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

# LONG WIRES
# Nets are buffered at about the optimum repeater spacing on the layer values
# fitted to sign-off's extraction, before timing repair sees them. In r10 the
# worst paths ran through single nets of up to 900 um on small drivers.
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
report_corner_slack

# TIMING REPAIR
# Setup first, at the slow corner, then hold at both corners.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack
