# TIE CELLS
# Every flop has a reset pin, so each one without a reset came with a tie cell
# of its own. Now that the loads are placed, the loads of one 40 um tile share
# a tie cell, up to the Liberty fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {40 * $dbu}]
set tie_fanout 8
set tiles [dict create]
foreach inst [$block getInsts] {
  set tie_master [[$inst getMaster] getName]
  if {$tie_master ni {sg13g2_tiehi sg13g2_tielo}} continue
  set net [[$inst findITerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] isBlock]} continue
  lassign [[$load getInst] getLocation] x y
  dict lappend tiles [list $tie_master [expr {$x / $tile}] [expr {$y / $tile}]] [list $inst $net $load]
}
set removed 0
dict for {key members} $tiles {
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    set shared [lindex $group 0 1]
    foreach member [lrange $group 1 end] {
      lassign $member tie net load
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 941 "tie cells shared: $removed removed"

source $::env(FLOW_DIR)/scan_stitch.tcl
