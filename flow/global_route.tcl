# The flow's layer adjustments, read again for global routing
source $::env(FLOW_DIR)/fastroute.tcl
