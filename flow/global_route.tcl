# The flow's layer adjustments, read again for global routing
source $::env(FLOW_DIR)/fastroute.tcl

# NARROW CHANNELS
# At 55% the narrow outline's west column channels overflowed at their mouths
# on Metal3 and Metal5 (71 gcells, run r11), so global routing keeps more of
# those layers there. Placement still sees the common values.
if {$::env(FLOW_VARIANT) eq "narrow"} {
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal5 0.1
}

# REPAIR MARGINS
# Routed nets extract longer than their global routes: in r09, 43 slew and 9
# capacitance misses at sign-off on nets that this repair had passed. Slew and
# capacitance are repaired here with a fifth in hand.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# INCREMENTAL ROUTE FALLBACK
# OpenROAD can stop an incremental global route with GRT-0183 (heap underflow
# in its 3D maze router). The base outline met it on an ordinary signal net
# after the repair at global route in run r15, so an incremental route that
# stops with it is done again as a full global route.
if {[info procs ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {![catch {uplevel 1 [list ::global_route_stock {*}$args]} message options]} {
      return $message
    }
    if {"-end_incremental" ni $args || ![string match "*GRT-0183*" $message]} {
      return -options $options $message
    }
    puts "global_route -end_incremental stopped with GRT-0183, so every net is routed again"
    set full [lsearch -all -inline -not -exact $args -end_incremental]
    uplevel 1 [list ::global_route_stock {*}$full {*}$::env(GLOBAL_ROUTE_ARGS)]
  }
}

# SRAM INPUT DIODES
# Placed before the first route, then checked again once the stage's repairs
# have changed the nets (flow/global_route_post.tcl).
source $::env(FLOW_DIR)/sram_diodes.tcl
place_sram_diodes
detailed_placement
check_sram_diodes
set ::env(POST_GLOBAL_ROUTE_TCL) $::env(FLOW_DIR)/global_route_post.tcl
