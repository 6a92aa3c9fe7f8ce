# Moves north pins of the narrow outline in three ways that the pin comparison must report.
set dbu [$block getDbUnitsPerMicron]

proc move_pin {block name dx dy {layer_name ""}} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no pin $name to move" }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [expr {$layer_name eq "" ? [$box getTechLayer] : [[$block getTech] findLayer $layer_name]}]
  set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$corners
}

# A north pin half a micron lower than the edge.
move_pin $block reg_clk 0 [expr {-$dbu / 2}]

# A north pin on another layer.
move_pin $block reg_rst_n 0 0 Metal2

# Two north pins swapped.
set first [lindex [[lindex [[$block findBTerm reg_in_valid] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm reg_out_valid] getBPins] 0] getBoxes] 0]
set distance [expr {[$second xMin] - [$first xMin]}]
move_pin $block reg_in_valid $distance 0
move_pin $block reg_out_valid [expr {-$distance}] 0
