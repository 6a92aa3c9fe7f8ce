# INCREMENTAL ROUTE FALLBACK
# OpenROAD can stop an incremental global route with GRT-0183 (heap underflow
# in its 3D maze router). Run r15 met it in the ECO round of the narrow
# outline, so an incremental route that stops with it is done again as a full
# global route. Detailed routing still routes only the nets without wires.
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
    if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} { lappend full {*}$::env(GLOBAL_ROUTE_ARGS) }
    uplevel 1 [list ::global_route_stock {*}$full]
  }
}
