# The layer adjustments of the floorplan are not kept in the database.
source $::env(FLOW_DIR)/fastroute.tcl
