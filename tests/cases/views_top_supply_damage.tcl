# A damaged copy of a variant's LEF (arguments: the views folder and the
# copy's folder). The VDD strap nearest the block's middle keeps only its
# lowest 3 um, which no TopMetal2 stripe of the top crosses, and a VSS shape
# is laid over the next VDD strap to the east.
lassign $argv views damaged
file mkdir $damaged
set handle [open $views/ovar_dlr.lef]
set lines [split [read $handle] \n]
close $handle

regexp {SIZE (\S+) BY} [join $lines \n] -> width
set pin ""
set straps {}
set index 0
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
  if {$pin eq "VDD" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    lappend straps [list $index $x1 $y1 $x2 $y2]
  }
  incr index
}
if {[llength $straps] < 2} {
  puts "views_top_supply_damage: $views/ovar_dlr.lef has [llength $straps] VDD shapes"
  exit 1
}

set straps [lsort -real -index 1 $straps]
set middle 0
foreach strap $straps {
  if {abs([lindex $strap 1] - $width / 2.0) < abs([lindex [lindex $straps $middle] 1] - $width / 2.0)} {
    set middle [lsearch -exact $straps $strap]
  }
}
if {$middle + 1 >= [llength $straps]} {
  puts "views_top_supply_damage: no VDD strap east of the middle one"
  exit 1
}
lassign [lindex $straps $middle] line x1 y1 x2 y2
lset lines $line [format "        RECT  %s %s %s %.2f ;" $x1 $y1 $x2 [expr {$y1 + 3.0}]]
lassign [lindex $straps [expr {$middle + 1}]] -> east_x1 east_y1 east_x2 east_y2
puts "views_top_supply_damage: VDD strap at x = $x1 cut to y = $y1 to [expr {$y1 + 3.0}], VSS shape over the VDD strap at x = $east_x1"

set pin ""
set result {}
set added 0
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
  lappend result $line
  if {$pin eq "VSS" && !$added && [regexp {^\s*LAYER TopMetal1 ;} $line]} {
    lappend result "        RECT  $east_x1 $east_y1 $east_x2 $east_y2 ;"
    set added 1
  }
}
if {!$added} {
  puts "views_top_supply_damage: $views/ovar_dlr.lef has no TopMetal1 port on VSS"
  exit 1
}
set handle [open $damaged/ovar_dlr.lef w]
puts -nonewline $handle [join $result \n]
close $handle
