# CLOCK LEAVES
# The tree builder can leave a leaf buffer hundreds of um from the registers
# it drives (r12 narrow, 458 um and 176 ps at the clock pins), and the leaf's
# wire then sets the clock-pin slew. Each listed driver is placed on the
# centre of its clock pins, so the long wire moves ahead of the buffer.
set moves [open $::env(ECO_CLOCK_MOVES)]
set moved 0
while {[gets $moves line] >= 0} {
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 994 "no clock driver $name in the layout" }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} { utl::error FLW 995 "clock driver $name drives no net" }

  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr sinks
  }
  set master [$inst getMaster]
  set x [expr {round($x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($y / $sinks - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  incr moved
}
close $moves
utl::info FLW 996 "$moved clock drivers placed on the centre of their clock pins"
