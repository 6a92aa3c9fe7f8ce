# Sourced by spares/spares.tcl with the layout, its timing and no fill
# loaded. Sets islands: a list of dicts (name domain x y cells unit grown).
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set box_size 30.0                           ;# um, an island's planned box
set box_limit 60.0                          ;# um, the box grows up to this
set search_reach 300.0                      ;# um from the planned centre
set pin_face_rows 3                         ;# rows kept free beyond a pin-face halo
set setup_guard 0.25                        ;# ns, paths thinner than this keep islands away
set setup_keepout 15.0                      ;# um around each cell of such a path
set margin_pct 0.005                        ;# points left under the window for route diodes
set fanout_limit 8

proc um {value} { expr {round($value * $::dbu)} }
proc to_um {value} { expr {$value / double($::dbu)} }

proc location {inst} {
  set box [$inst getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 1200 "no master $name" }
  expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}
}

# Fill, decap and tap cells are physical only and hold no logic.
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# ISLAND CONTENTS
# kind, master, count. Register-node islands carry 11 delay cells a spare
# flop, since a reg_clk register bit has three hold endpoints against 1 ns of
# hold uncertainty.
set general_cells {
  flop  sg13g2_sdfrbpq_1     2
  nand  sg13g2_nand2_1       4
  nor   sg13g2_nor2_1        4
  aoi   sg13g2_a21oi_1       2
  oai   sg13g2_o21ai_1       2
  inv   sg13g2_inv_1         2
  mux   sg13g2_mux2_1        2
  xor   sg13g2_xor2_1        1
  xnor  sg13g2_xnor2_1       1
  buf   sg13g2_buf_4         1
  delay sg13g2_dlygate4sd3_1 2
  diode sg13g2_antennanp     1
}
set leaf_cells {leaf sg13g2_buf_8 1}
set register_cells [string map {"sg13g2_dlygate4sd3_1 2" "sg13g2_dlygate4sd3_1 22"} $general_cells]

# Every input but the diode's is tied, eight to a tie cell.
proc tied_inputs {cells} {
  set count 0
  foreach {kind master number} $cells {
    if {$kind eq "diode"} continue
    set inputs 0
    foreach mterm [[$::db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} { incr inputs }
    }
    incr count [expr {$inputs * $number}]
  }
  return $count
}

# One tie-high for the clears and the first inputs after them, tie-lows for the rest.
proc with_ties {cells} {
  set inputs [tied_inputs $cells]
  set flops [lindex $cells [expr {[lsearch $cells flop] + 2}]]
  set low [expr {($inputs - $::fanout_limit + $::fanout_limit - 1) / $::fanout_limit}]
  concat $cells [list tiehi sg13g2_tiehi 1 tielo sg13g2_tielo $low]
}

proc island_area {cells} {
  set area 0.0
  foreach {kind master number} $cells { set area [expr {$area + $number * [master_area $master]}] }
  return $area
}

set general_cells [with_ties $general_cells]
set register_cells [with_ties $register_cells]
set general_area [island_area [concat $general_cells $leaf_cells]]
set register_area [island_area [concat $register_cells $leaf_cells]]

# AREA BUDGET
# The revision's utilization target, 50 or 55, comes from spares/spares.mk.
set target $::env(SPARES_UTILIZATION)
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set budget [expr {($target + 0.5 - $margin_pct) / 100.0 * $core_area - $used}]
set register_islands 2
set general_islands [expr {int(($budget - $register_islands * $register_area) / $general_area)}]
utl::info FLW 1201 [format "utilization %.3f%%, budget %.0f um2: %d general islands of %.1f um2 and %d register-node islands of %.1f um2" \
  [expr {100.0 * $used / $core_area}] $budget $general_islands $general_area $register_islands $register_area]
if {$general_islands < 1} { utl::error FLW 1202 "the utilization window leaves no room for spare islands" }

# REGISTERS, DOMAINS AND UNITS
source [file join [file dirname [info script]] units.tcl]

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
  lassign [location $inst] x y
  lappend registers [list $x $y $clock [unit_of [$inst getName]] [$inst getName]]
}
utl::info FLW 1203 "[llength $registers] registers, [llength [lsearch -all -index 2 $registers reg_clk]] on reg_clk"

# KEEP-OUTS
# Boxes in um: SRAMs with their halos and pin-face rows, the clock trunk and
# spine, and the cells of the thinnest setup paths.
set keepouts {}
set channels [dict create]
set pin_face $::env(HALO_PIN_FACE)
set back $::env(HALO_BACK)
set face_band [expr {$pin_face + $pin_face_rows * $row_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    lappend keepouts [list [expr {$x0 - $back}] [expr {$y0 - $face_band}] [expr {$x1 + $back}] [expr {$y1 + $back}]]
  } else {
    lappend keepouts [list [expr {$x0 - $back}] [expr {$y0 - $back}] [expr {$x1 + $back}] [expr {$y1 + $face_band}]]
  }
  if {[regexp {^(u_[a-z0-9]+_queue)\.} [$inst getName] -> queue]} { dict lappend channels $queue [list $x0 $y0 $x1 $y1 [$inst getOrient]] }
}

proc cell_box {pattern} {
  set box {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [location $inst] x y
    if {![llength $box]} { set box [list $x $y $x $y]; continue }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

foreach {pattern margin} {clock_trunk_* 10.0 clock_spine_* 20.0} {
  set box [cell_box $pattern]
  if {![llength $box]} { utl::error FLW 1204 "no cells $pattern in the layout" }
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set thin_cells [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_guard -sort_by_slack] {
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} continue
    dict set thin_cells [string range $pin_name 0 [expr {$slash - 1}]] 1
  }
}
foreach name [dict keys $thin_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [location $inst] x y
  lappend keepouts [list [expr {$x - $setup_keepout}] [expr {$y - $setup_keepout}] [expr {$x + $setup_keepout}] [expr {$y + $setup_keepout}]]
}
utl::info FLW 1205 "[dict size $thin_cells] cells on setup paths under $setup_guard ns kept clear"

# FREE SITES
# Rows by y, each with its free x intervals in um, after cells and keep-outs.
proc subtract {intervals a b} {
  set result {}
  foreach interval $intervals {
    lassign $interval lo hi
    if {$b <= $lo || $a >= $hi} { lappend result $interval; continue }
    if {$a > $lo} { lappend result [list $lo $a] }
    if {$b < $hi} { lappend result [list $b $hi] }
  }
  return $result
}

set free [dict create]
set row_orient [dict create]
set site_origin [to_um [[[lindex [$block getRows] 0] getBBox] xMin]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [format %.2f [to_um [$box yMin]]]
  dict lappend free $y [list [to_um [$box xMin]] [to_um [$box xMax]]]
  dict set row_orient $y [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y [format %.2f [to_um [$box yMin]]]
  if {![dict exists $free $y]} continue
  dict set free $y [subtract [dict get $free $y] [to_um [$box xMin]] [to_um [$box xMax]]]
}
dict for {y intervals} $free {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$y + $row_height <= $y0 || $y >= $y1} continue
    set intervals [subtract $intervals $x0 $x1]
  }
  dict set free $y $intervals
}

# PACKING
# Cells go largest first into the free runs nearest the centre, on the site
# grid. Returns the placements, or nothing if the box is too small. An
# island's leaf is placed later, beside the clock net that it hangs on.
proc pack {cells cx cy half} {
  set items {}
  foreach {kind master number} $cells {
    set width [to_um [[$::db findMaster $master] getWidth]]
    for {set n 0} {$n < $number} {incr n} { lappend items [list $width $kind $n $master] }
  }
  set items [lsort -real -decreasing -index 0 $items]
  set rows {}
  dict for {y intervals} $::free {
    if {$y < $cy - $half || $y + $::row_height > $cy + $half} continue
    set clipped {}
    foreach interval $intervals {
      lassign $interval lo hi
      set lo [expr {max($lo, $cx - $half)}]
      set hi [expr {min($hi, $cx + $half)}]
      if {$hi > $lo} { lappend clipped [list $lo $hi] }
    }
    lappend rows [list [expr {abs($y + $::row_height / 2 - $cy)}] $y $clipped]
  }
  set rows [lsort -real -index 0 $rows]
  set placed {}
  set taken [dict create]
  foreach item $items {
    lassign $item width kind n master
    set best {}
    set best_cost 1e9
    foreach row $rows {
      lassign $row dy y clipped
      if {[dict exists $taken $y]} { set clipped [dict get $taken $y] }
      foreach interval $clipped {
        lassign $interval lo hi
        if {$hi - $lo < $width - 1e-6} continue
        set x [expr {min(max($cx - $width / 2, $lo), $hi - $width)}]
        set x [expr {$::site_origin + round(($x - $::site_origin) / $::site_width) * $::site_width}]
        if {$x < $lo - 1e-6} { set x [expr {$x + $::site_width}] }
        if {$x + $width > $hi + 1e-6} { set x [expr {$x - $::site_width}] }
        if {$x < $lo - 1e-6} continue
        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$cost < $best_cost} {
          set best [list $y $x $clipped]
          set best_cost $cost
        }
      }
    }
    if {![llength $best]} { return {} }
    lassign $best y x clipped
    dict set taken $y [subtract $clipped $x [expr {$x + $width}]]
    lappend placed [list $kind $n $master $x $y]
  }
  return $placed
}

# Grows the box from its planned size, and searches outward from the centre
# (up to reach um) for a box that holds the island.
proc find_place {cells cx cy reach region} {
  for {set radius 0.0} {$radius <= $reach} {set radius [expr {$radius + 10.0}]} {
    set steps [expr {$radius == 0 ? 1 : int(8 * $radius / 10.0)}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {2 * 3.14159265 * $step / $steps}]
      set x [expr {$cx + $radius * cos($angle)}]
      set y [expr {$cy + $radius * sin($angle)}]
      if {[llength $region]} {
        lassign $region x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      }
      for {set half [expr {$::box_size / 2}]} {$half <= $::box_limit / 2} {set half [expr {$half + $::row_height}]} {
        set placed [pack $cells $x $y $half]
        if {[llength $placed]} { return [list $x $y [expr {2 * $half}] $placed] }
      }
    }
  }
  return {}
}

proc take {placed} {
  foreach cell $placed {
    lassign $cell kind n master x y
    set width [to_um [[$::db findMaster $master] getWidth]]
    dict set ::free $y [subtract [dict get $::free $y] $x [expr {$x + $width}]]
  }
}

# CENTRES
# Register-node islands over the reg_clk registers, general ones over the
# core_clk registers: one fixed at each unit's register median, the rest by
# k-medians, which spreads them by register density.
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Free centres start at registers a prime stride apart in the list.
proc k_medians {points fixed count} {
  set centres $fixed
  set n [llength $points]
  for {set i 0} {[llength $centres] < $count} {incr i} {
    lappend centres [lrange [lindex $points [expr {($i * 7919) % $n}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [dict create]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e12
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      dict lappend members $best [list $x $y]
    }
    for {set index [llength $fixed]} {$index < $count} {incr index} {
      if {![dict exists $members $index]} continue
      set group [dict get $members $index]
      lset centres $index [list [median [lmap p $group { lindex $p 0 }]] [median [lmap p $group { lindex $p 1 }]]]
    }
  }
  return $centres
}

set core_points {}
set reg_points {}
foreach register $registers {
  lassign $register x y clock
  if {$clock eq "reg_clk"} { lappend reg_points [list $x $y] } elseif {$clock eq "core_clk"} { lappend core_points [list $x $y] }
}

# Each unit's median register; a queue's, of those in its channel.
set fixed {}
set fixed_units {}
set regions [dict create]
foreach {prefix label} $units {
  set members {}
  foreach register $registers {
    lassign $register x y clock unit
    if {$unit ne $prefix || $clock ne "core_clk"} continue
    lappend members [list $x $y]
  }
  set region {}
  if {[dict exists $channels $prefix]} {
    set pair [dict get $channels $prefix]
    set upper [lsearch -inline -index 4 $pair R0]
    set lower [lsearch -inline -index 4 $pair MX]
    set region [list [lindex $upper 0] [lindex $lower 3] [lindex $upper 2] [lindex $upper 1]]
    set members [lmap point $members {
      lassign $point x y
      if {$y < [lindex $region 1] || $y > [lindex $region 3]} continue
      set point
    }]
  } else {
    set xs [lsort -real [lmap point $members { lindex $point 0 }]]
    set ys [lsort -real [lmap point $members { lindex $point 1 }]]
    set count [llength $xs]
    set region [list [lindex $xs [expr {$count / 10}]] [lindex $ys [expr {$count / 10}]] \
      [lindex $xs [expr {$count * 9 / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
  }
  if {![llength $members]} { utl::error FLW 1206 "no core_clk registers of $prefix ($label)" }
  dict set regions $prefix $region
  lappend fixed [list [median [lmap p $members { lindex $p 0 }]] [median [lmap p $members { lindex $p 1 }]]]
  lappend fixed_units $prefix
}

# The last few go to the registers farthest from every island so far, which
# shortens the longest reach by about a fifth for little loss in the mean.
proc farthest_point {points centres} {
  set farthest {}
  set farthest_distance -1
  foreach point $points {
    lassign $point x y
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest_distance} {
      set farthest [list $x $y]
      set farthest_distance $nearest
    }
  }
  return $farthest
}

set outlying 5
set core_centres [k_medians $core_points $fixed [expr {max($general_islands - $outlying, [llength $fixed])}]]
while {[llength $core_centres] < $general_islands} {
  lappend core_centres [farthest_point $core_points $core_centres]
}
set reg_centres [k_medians $reg_points {} $register_islands]

# PLACES
set islands {}
set index 0
foreach centre $core_centres {
  lassign $centre cx cy
  set unit [expr {$index < [llength $fixed_units] ? [lindex $fixed_units $index] : ""}]
  set region [expr {$unit ne "" ? [dict get $regions $unit] : {}}]
  set found [find_place $general_cells $cx $cy $search_reach $region]
  if {![llength $found]} { utl::error FLW 1207 [format "no room for a general island near (%.0f, %.0f)%s" $cx $cy [expr {$unit ne "" ? " in $unit" : ""}]] }
  lassign $found x y size placed
  take $placed
  lappend islands [dict create name [format g%02d $index] domain core_clk x $x y $y size $size cells $placed unit $unit]
  incr index
}
set index 0
foreach centre $reg_centres {
  lassign $centre cx cy
  set found [find_place $register_cells $cx $cy $search_reach {}]
  if {![llength $found]} { utl::error FLW 1208 [format "no room for a register-node island near (%.0f, %.0f)" $cx $cy] }
  lassign $found x y size placed
  take $placed
  lappend islands [dict create name r$index domain reg_clk x $x y $y size $size cells $placed unit u_regs.u_ring]
  incr index
}

foreach island $islands {
  utl::info FLW 1209 [format "island %s (%s): %d cells at (%.1f, %.1f), box %.0f um%s" [dict get $island name] [dict get $island domain] \
    [llength [dict get $island cells]] [dict get $island x] [dict get $island y] [dict get $island size] \
    [expr {[dict get $island unit] ne "" ? ", region of [dict get $island unit]" : ""}]]
}

# REACH
# The largest distance from a register to the nearest island of its domain.
foreach domain {core_clk reg_clk} {
  set reach 0.0
  set farthest ""
  foreach register $registers {
    lassign $register x y clock unit name
    if {$clock ne $domain} continue
    set nearest 1e12
    foreach island $islands {
      if {[dict get $island domain] ne $domain} continue
      set nearest [expr {min($nearest, abs($x - [dict get $island x]) + abs($y - [dict get $island y]))}]
    }
    if {$nearest > $reach} { set reach $nearest; set farthest $name }
  }
  utl::info FLW 1210 [format "reach on %s: %.0f um (%s)" $domain $reach $farthest]
}
