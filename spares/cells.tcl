proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SPARE CELLS
set kinds {flop nand nor aoi oai inv mux xor xnor buf delay diode leaf tiehi tielo}
set islands [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  if {![regexp {^spare_(g[0-9]{2,}|r[0-9]+)_([a-z]+)[0-9]+$} $name -> island kind] || $kind ni $kinds} {
    fail "spare cell $name does not parse as spare_<island>_<kind><n>"
    continue
  }
  dict lappend islands $island [list $name $kind $inst]
}
if {$spare_count == 0} { fail "the database holds no spare cells" }
