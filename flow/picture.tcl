read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# OUTLINE
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# MARKED CELLS
# Cells named in the file PICTURE_MARK (an ECO's cells, say) are drawn again
# with a margin of 8 um, so that single cells show at the picture's scale.
if {[info exists ::env(PICTURE_MARK)]} {
  set handle [open $::env(PICTURE_MARK)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set margin [expr {8 * [$block getDbUnitsPerMicron]}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name to mark" }
    set box [$inst getBBox]
    puts $out "marked [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]"
  }
}

# UPPER GRID
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal1"} {
        puts $out "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}

close $out
