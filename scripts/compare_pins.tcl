set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# DATABASES
proc open_block {variant} {
  set name [string toupper $variant]_ODB
  if {![info exists ::env($name)]} { fail "$name is not set"; return "" }
  set path $::env($name)
  if {![file exists $path]} { fail "$variant database $path is missing"; return "" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$variant eq "narrow" && [info exists ::env(PINS_DAMAGE)]} { source $::env(PINS_DAMAGE) }
  return $block
}

set base [open_block base]
set narrow [open_block narrow]
if {$base eq "" || $narrow eq ""} {
  puts "compare_pins: $failures failed"
  exit 1
}

# PIN SHAPES
# Each signal pin becomes its edge and a sorted list of {layer x0 y0 x1 y1}
# in database units, so that equal pins compare equal as strings.
proc pin_shapes {block} {
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $shapes]} {
      dict set pins [$bterm getName] [list none {}]
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$x0 <= [$die xMin]} {
      set edge west
    } elseif {$x1 >= [$die xMax]} {
      set edge east
    } elseif {$y0 <= [$die yMin]} {
      set edge south
    } elseif {$y1 >= [$die yMax]} {
      set edge north
    } else {
      set edge inside
    }
    dict set pins [$bterm getName] [list $edge [lsort $shapes]]
  }
  return $pins
}

proc shifted {shapes dx dy} {
  lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    list $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  }
}

proc microns {shapes} {
  set dbu $::dbu
  join [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%.3f %.3f %.3f %.3f)" $layer [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]
  }] ", "
}

set dbu [expr {double([$base getDbUnitsPerMicron])}]
if {[$narrow getDbUnitsPerMicron] != [$base getDbUnitsPerMicron]} { fail "the outlines use different database units" }
set base_pins [pin_shapes $base]
set narrow_pins [pin_shapes $narrow]
set edge_shift [expr {[[$narrow getDieArea] yMax] - [[$base getDieArea] yMax]}]
puts "north edge moves by [format %.3f [expr {$edge_shift / $dbu}]] um"

# PIN SETS
foreach name [dict keys $narrow_pins] {
  if {![dict exists $base_pins $name]} { fail "$name exists only in the narrow outline" }
}

# EDGES
# Sign-off compares the west, east and south pins of the narrow revision with
# the base's final layout ([frozen] in its configuration). Here every pin must
# keep its edge, and the north pins are collected.
set north {}
dict for {name pin} $base_pins {
  lassign $pin edge shapes
  if {![dict exists $narrow_pins $name]} { fail "$name is missing from the narrow outline"; continue }
  lassign [dict get $narrow_pins $name] narrow_edge narrow_shapes
  if {$edge ni {west east south north}} { fail "$name lies on no edge of the base outline ($edge)"; continue }
  if {$narrow_edge ne $edge} { fail "$name is on the $edge edge of the base and the $narrow_edge edge of the narrow outline"; continue }
  if {$edge eq "north"} { lappend north $name }
}

# NORTH
# The pins move straight down with the edge, by exactly the north band, and
# keep their layer, size, order and spacing.
if {![llength $north]} {
  fail "the base outline has no north pins"
} else {
  set by_x [lsort -integer -index 1 [lmap name $north { list $name [lindex [dict get $base_pins $name] 1 0 1] }]]
  set first [lindex $by_x 0 0]
  set offset [expr {[lindex [dict get $narrow_pins $first] 1 0 1] - [lindex [dict get $base_pins $first] 1 0 1]}]
  set previous ""
  foreach item $by_x {
    set name [lindex $item 0]
    set shapes [lindex [dict get $base_pins $name] 1]
    set narrow_shapes [lindex [dict get $narrow_pins $name] 1]
    set wanted [shifted $shapes $offset $edge_shift]
    if {$wanted ne $narrow_shapes} {
      fail "north pin $name does not follow the edge: wanted [microns $wanted], found [microns $narrow_shapes]"
    }
    if {$previous ne "" && [lindex $narrow_shapes 0 1] <= [lindex [dict get $narrow_pins $previous] 1 0 1]} {
      fail "north pins $previous and $name are out of order in the narrow outline"
    }
    set previous $name
  }
  if {$offset != 0} { fail "north pins are offset by [format %.3f [expr {$offset / $dbu}]] um along the edge" }
  puts "[llength $north] north pins compared"
}

if {$failures} {
  puts "compare_pins: $failures failed"
  exit 1
}
puts "compare_pins: passed"
