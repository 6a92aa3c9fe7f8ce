set failures 0

# Standard cells and SRAMs over the core, within half a point of the target.
# Fill, decap and tap cells hold no logic and count as free space; spare
# cells count, and their area is given apart.
proc utilization {path variant target} {
  if {![file exists $path]} {
    puts "FAIL $variant: no database at $path"
    incr ::failures
    return
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[info exists ::env(UTIL_DAMAGE)]} { source $::env(UTIL_DAMAGE) }
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set cells 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set line [format "%s: %.2f%% (%d cells %.0f um2 with %d spares %.0f um2, SRAMs %.0f um2, core %.0f um2), target %d%% within 0.5" \
    $variant $percent $cells $cell_area $spares $spare_area $macro_area $core_area $target]
  if {abs($percent - $target) <= 0.5} {
    puts "ok   $line"
  } else {
    puts "FAIL $line"
    incr ::failures
  }
  odb::dbDatabase_destroy $db
}

utilization $::env(BASE_ODB) base 50
utilization $::env(NARROW_ODB) narrow 55
if {$failures} {
  puts "utilization: $failures failed"
  exit 1
}
puts "utilization: passed"
