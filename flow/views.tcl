# TIMING VIEW OF ONE CORNER
# Read as sign-off reads the layout, with the corner's Liberty, its extraction
# of the routed layout and the functional constraints. write_timing_model sets
# the constraints' derates aside, so the view's arcs are nominal.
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

# PORT DRIVERS AND LOADS
# A view's arcs start and end at the block's pins, and the top's own drivers
# and loads come on top of them. write_timing_model leaves out the output
# loads but keeps the driving cells, so each input's driving cell is replaced
# by the transition it makes. OpenSTA has no command that removes a driving
# cell, and set_drive or set_input_transition leave it in force, so the cell
# of each driver entry is cleared directly.
set input_slews {}
foreach port [all_inputs] {
  foreach key {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    dict set input_slews [get_full_name $port] $key [get_property $port $key]
  }
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  dict for {key slew} [dict get $input_slews [get_full_name $port]] {
    lassign [split $key _] -> min_max edge
    set_input_transition -$edge -$min_max $slew $port
  }
}

# The parasitics were reduced with func.sdc's output load while its reference
# pins were measured, and a later set_load does not reduce them again. The
# loads are cleared and the extraction read once more, so the load is not
# counted twice, once in the arc and again by the view's load table.
set_load 0 [all_outputs]
read_spef $spef

# The top's clock latency is its own.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ovar_dlr_$corner $::env(VIEW_OUT)/ovar_dlr_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/ovar_dlr.lef
}
