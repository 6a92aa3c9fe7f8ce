# TYPICAL VIEW
# The clock-pin slew limit applies at the typical corner, so the leaves are
# judged there with sign-off's extraction of the final layout.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(LEAVES_ODB)
set spef $::env(LEAVES_SPEF_DIR)/typ_1p20V_25C.spef
if {![file exists $spef]} { utl::error FLW 992 "no sign-off extraction at $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# LEAVES NEAR THE LIMIT
# A clock net whose register or SRAM clock pins reach the trigger has its
# driver listed, with the distance to the pins' centre. Slews are in ns.
set trigger $::env(LEAVES_SLEW_TRIGGER)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(LEAVES_LIST) w]
set listed 0
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set slew 0.0
  set sinks 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [$iterm getName]]
    if {![get_property $pin is_register_clock]} continue
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr sinks
  }
  if {$sinks == 0} continue
  set worst [expr {max($worst, $slew)}]
  if {$slew < $trigger} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {(abs($x / $sinks - $driver_x) + abs($y / $sinks - $driver_y)) / $dbu}]
  puts $out [format "%s %s %.1f %.1f" [[$driver getInst] getName] [$net getName] [expr {$slew * 1e3}] $distance]
  incr listed
}
close $out
utl::info FLW 993 [format "%d clock drivers listed, worst clock-pin slew %.1f ps, trigger %.1f ps" \
  $listed [expr {$worst * 1e3}] [expr {$trigger * 1e3}]]
