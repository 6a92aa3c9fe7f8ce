# LONE BUFFERS AWAY FROM THEIR DRIVERS
# Sourced by flow/eco.tcl (ECO_EDIT_TCL) in the last ECO round of a layout
# that still misses setup, on sign-off's extraction of that layout.
#
# In run r16 both setup paths within 0.3 ns of failing had the same stage: a
# one-drive gate (a22oi_1, a221oi_1) reached its only load, an inverter or a
# buffer, over 90 to 112 fF of wire, and took 0.94 and 1.82 ns to do so. Such
# an inverter or buffer goes next to its driver and takes the drive 8 size, so
# that the long wire is driven by the strong cell. The logic is unchanged.
set fix_window 0.3
set fix_wire_limit 50e-15
set scene [sta::find_scene slow]
set moves [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $fix_window] {
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      continue
    }
    if {$driver eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver_cell [get_cells -of_objects $driver]
    set load_cell [get_cells -of_objects $pin]
    set driver_master [get_property $driver_cell ref_name]
    set load_master [get_property $load_cell ref_name]
    set driver ""
    if {![regexp {_1$} $driver_master]} continue
    if {![regexp {^sg13g2_(inv|buf)_([0-9]+)$} $load_master -> kind drive] || $drive >= 8} continue
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1} continue
    if {[$net capacitance $scene max] <= $fix_wire_limit} continue
    dict set moves [get_full_name $load_cell] [list [get_full_name $driver_cell] sg13g2_${kind}_8 \
      [format "%.1f fF, slack %.3f ns" [expr {[$net capacitance $scene max] * 1e15}] [get_property $path slack]]]
  }
}

proc fix_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { utl::error FLW 970 "no instance $name" }
  return $inst
}

dict for {load entry} $moves {
  lassign $entry driver master reason
  set load_inst [fix_inst $load]
  set driver_box [[fix_inst $driver] getBBox]
  set stronger [[ord::get_db] findMaster $master]
  if {$stronger eq "NULL"} { utl::error FLW 971 "no master $master" }
  if {[$load_inst getPlacementStatus] ne "PLACED"} { utl::error FLW 972 "$load is not movable" }
  utl::info FLW 973 "$load ([[$load_inst getMaster] getName]) moves to its driver $driver as $master: $reason"
  $load_inst swapMaster $stronger
  $load_inst setLocation [$driver_box xMax] [$driver_box yMin]
}
utl::info FLW 974 "[dict size $moves] lone buffers moved to their drivers"
if {[dict size $moves] == 0} { utl::error FLW 975 "the layout misses setup and no lone buffer was found to move" }
