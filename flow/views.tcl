# TIMING VIEW OF ONE CORNER
# Read as sign-off reads the layout: the corner's Liberty, its extraction of
# the routed layout and the functional constraints with their derates.
set corner $::env(VIEW_CORNER)
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_files $corner] cell_lib sram_suffix spef_name
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

read_db $::env(VIEW_ODB)
set spef $::env(VIEW_SPEF_DIR)/$spef_name.spef
if {![file exists $spef]} { utl::error FLW 990 "no sign-off extraction at $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# CLOCK PORTS
# The model would count the clock ports' assumed driver into every arc, and
# the top's own tree drives them, so they are ideal here. The top's latency is
# its own too.
set_drive 0 [get_ports {core_clk reg_clk}]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ovar_dlr_$corner $::env(VIEW_OUT)/ovar_dlr_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/ovar_dlr.lef
}
