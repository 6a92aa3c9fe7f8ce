# Two more buffers on the first core_clk net that already drives eight pins,
# as a spare leaf hung on a full net would be. Loads are counted as the check
# counts them, without antenna diodes.
set queue [list [[$block findBTerm core_clk] getNet]]
set full ""
while {[llength $queue] && $full eq ""} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    incr loads
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
  }
  if {$loads >= 8} { set full $net }
}
if {$full eq ""} { error "no core_clk net with eight loads" }
foreach index {0 1} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] damage_leaf_$index]
  [$inst findITerm A] connect $full
}
puts "damage: [$full getName] now drives two more buffers"
