# Fill trial on a copy of the routed 1.2 layout: the kit's decap cells first,
# then the plain fill in what is left, with the routing as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap* $master] || [string match sg13g2_fill* $master]} { dict incr counts $master }
}
dict for {master count} $counts { utl::info FLW 1240 "$master: $count" }
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
