# A damaged copy of a variant's views (arguments: the views folder and the
# copy's folder). The clock-to-output arcs of host_tx_valid are 0.2 ns later in
# the slow Liberty view, and the fast view is that slow view.
lassign $argv views damaged
file mkdir $damaged
foreach name {ovar_dlr.lef func.sdc} { file copy -force $views/$name $damaged/$name }

set handle [open $views/ovar_dlr_slow.lib]
set lines [split [read $handle] \n]
close $handle
set inside 0
set table ""
set shifted 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> pin]} { set inside [expr {$pin eq "host_tx_valid"}] }
  if {$inside} { regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table }
  if {$inside && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    set line $head[join [lmap value [split $numbers ,] { format %.5f [expr {$value + 0.2}] }] ,]$tail
    set table ""
    incr shifted
  }
  lappend result $line
}
if {$shifted != 2} {
  puts "views_top_damage: shifted $shifted tables of host_tx_valid, expected 2"
  exit 1
}
set handle [open $damaged/ovar_dlr_slow.lib w]
puts -nonewline $handle [join $result \n]
close $handle
file copy -force $damaged/ovar_dlr_slow.lib $damaged/ovar_dlr_fast.lib
