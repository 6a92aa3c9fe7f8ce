# Cells of a layout that its start lacks, fill aside, one a line.
read_db $::env(ADDED_ODB)
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ADDED_START)
set before [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] { dict set before [$inst getName] 1 }

set added 0
set handle [open $::env(ADDED_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  puts $handle [$inst getName]
  incr added
}
close $handle
puts "added_cells: $added cells in the layout that its start lacks"
