# SRAM INPUT DIODES
global_route -start_incremental
if {[place_sram_diodes]} { detailed_placement }
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_diodes.rpt
check_sram_diodes
