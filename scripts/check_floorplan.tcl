set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc ok {message} { puts "ok   $message" }
proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
proc within {value low high} { expr {$value >= $low - 1e-6 && $value <= $high + 1e-6} }

# FLOW SETTINGS
# Make evaluates the configuration, so derived sizes read as the flow sees them.
set config [env_or FLOORPLAN_CONFIG flow/config.mk]
set names {HALO_PIN_FACE HALO_BACK HALO_END CHANNEL CORE_WIDTH CORE_HEIGHT_BASE CORE_HEIGHT_NARROW
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS}
set rule "show:\n\t@echo [join [lmap name $names { format {%s=$(%s)} $name $name }] { }]\n"
set settings [dict create]
if {[catch { exec make -s --no-print-directory -f $config -f - show << $rule } shown]} {
  fail "make cannot read $config: $shown"
  set shown ""
}
foreach pair [split [string trim $shown]] {
  lassign [split $pair =] name value
  if {$value ne ""} { dict set settings $name $value }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "$::config does not set $name"
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  return [dict get $::settings $name]
}

set pin_face [setting HALO_PIN_FACE]
set back [setting HALO_BACK]
set end [setting HALO_END]
set channel [setting CHANNEL]
set width [setting CORE_WIDTH]
set base_height [setting CORE_HEIGHT_BASE]
set narrow_height [setting CORE_HEIGHT_NARROW]

if {[within $pin_face 30 40]} { ok "pin-face halo $pin_face um" } else { fail "pin-face halo $pin_face um, not 30 to 40" }
if {[within $back 5 10] && [within $end 5 10]} { ok "back and end halos $back and $end um" } else { fail "back and end halos $back and $end um, not 5 to 10" }
if {[within $channel 120 135]} { ok "channel $channel um" } else { fail "channel $channel um, not 120 to 135" }
set aspect [expr {$width / $base_height}]
if {[within $aspect 1.4 1.6]} { ok "base aspect [format %.2f $aspect]:1, long side east-west" } else { fail "base aspect [format %.2f $aspect]:1, not about 1.5:1 east-west" }
set band_ratio [expr {$narrow_height / $base_height}]
if {abs($band_ratio - 50.0 / 55.0) < 0.005} { ok "narrow height is [format %.4f $band_ratio] of the base" } else { fail "narrow height is [format %.4f $band_ratio] of the base, not 50/55" }
if {[setting MIN_ROUTING_LAYER] eq "Metal2" && [setting MAX_ROUTING_LAYER] eq "Metal5"} {
  ok "signals routed on Metal2 to Metal5"
} else {
  fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not within Metal1 to Metal5"
}
if {[setting SCAN_CHAINS] == 8} { ok "eight scan chains" } else { fail "[setting SCAN_CHAINS] scan chains, not eight" }

# DATABASE CHECKS
proc um {value} { expr {$value / double($::dbu)} }

proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc check_design {block variant target_pct core_height} {
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

  # OUTLINE
  if {abs(($core_x1 - $core_x0) - $::width) < 0.01 && abs(($core_y1 - $core_y0) - $core_height) < 0.01} {
    ok "$variant core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um"
  } else {
    fail "$variant core [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um, settings give $::width x $core_height"
  }

  # UTILIZATION
  # Fill, decap and tap cells hold no logic and are left out, as in the
  # utilization script of the final layouts.
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
    if {![$inst isPlaced]} { fail "$variant: [$inst getName] is not placed" }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set report "$variant utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
  # The tree, hold repair and tie cells still add up to ten points after placement.
  if {[within $utilization [expr {$target_pct - 10}] $target_pct]} { ok "$report, target $target_pct%" } else { fail "$report, outside [expr {$target_pct - 10}] to $target_pct%" }

  # MACROS
  if {[llength $macros] == 15} { ok "$variant holds 15 SRAMs" } else { fail "$variant holds [llength $macros] SRAMs, not 15" }
  set faces {}
  foreach inst $macros {
    set name [$inst getName]
    set bbox [box_um [$inst getBBox]]
    lassign $bbox x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} { fail "$variant: $name lies outside the core" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$variant: $name is not fixed ([$inst getPlacementStatus])" }
    set orient [$inst getOrient]
    switch -- $orient {
      R0 { set face [list $name down $y0 $x0 $x1] }
      MX { set face [list $name up $y1 $x0 $x1] }
      default { fail "$variant: $name is $orient, not R0 or MX"; continue }
    }
    lappend faces $face
    foreach other $macros {
      if {$other ne $inst && [overlap $bbox [box_um [$other getBBox]]]} { fail "$variant: $name overlaps [$other getName]" }
    }
  }

  # Each pin face opens onto a channel: the facing SRAM of its pair, or none.
  set pairs 0
  foreach face $faces {
    lassign $face name direction y x0 x1
    set nearest ""
    foreach inst $macros {
      if {[$inst getName] eq $name} continue
      lassign [box_um [$inst getBBox]] ox0 oy0 ox1 oy1
      if {$ox1 <= $x0 || $ox0 >= $x1} continue
      set distance [expr {$direction eq "down" ? $y - $oy1 : $oy0 - $y}]
      if {$distance < 0} continue
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $inst $distance] }
    }
    if {$nearest eq ""} continue
    lassign $nearest other distance
    set facing [expr {($direction eq "down" && [$other getOrient] eq "MX") || ($direction eq "up" && [$other getOrient] eq "R0")}]
    if {$facing && [within $distance 120 135]} {
      incr pairs
    } elseif {$distance < 120} {
      fail "$variant: $name faces [$other getName] across [format %.1f $distance] um, under a 120 um channel"
    } elseif {$facing} {
      fail "$variant: $name faces [$other getName] across [format %.1f $distance] um, over 135 um"
    }
  }
  if {$pairs == 14} { ok "$variant: seven face-to-face pairs with 120 to 135 um channels" } else { fail "$variant: [expr {$pairs / 2.0}] face-to-face pairs, not seven" }

  # HALOS
  # A pin face needs a placement blockage as wide as the SRAM and as deep as the
  # halo, and no cell may sit in it or within the back and end halos.
  set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
  foreach face $faces {
    lassign $face name direction y x0 x1
    set wanted [expr {$direction eq "down" ? [list $x0 [expr {$y - $::pin_face}] $x1 $y] : [list $x0 $y $x1 [expr {$y + $::pin_face}]]}]
    set covered 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 + 0.01 && $bx1 >= $x1 - 0.01 && $by0 <= [lindex $wanted 1] + 0.01 && $by1 >= [lindex $wanted 3] - 0.01} { set covered 1 }
    }
    if {!$covered} { fail "$variant: the pin face of $name has no $::pin_face um blockage" }
  }
  set intruders 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $::end + 0.01}] [expr {$y0 - $::back + 0.01}] [expr {$x1 + $::end - 0.01}] [expr {$y1 + $::back - 0.01}]]
    if {[$inst getOrient] eq "R0"} { lset keepout 1 [expr {$y0 - $::pin_face + 0.01}] } else { lset keepout 3 [expr {$y1 + $::pin_face - 0.01}] }
    foreach cell $cells {
      if {[overlap $keepout [box_um [$cell getBBox]]]} {
        if {[incr intruders] <= 5} { fail "$variant: [$cell getName] sits in the halo of [$inst getName]" }
      }
    }
  }
  if {$intruders == 0} { ok "$variant: no cell in any SRAM halo" } elseif {$intruders > 5} { fail "$variant: [expr {$intruders - 5}] more cells in SRAM halos" }

  # SUPPLIES
  set supply_faults 0
  foreach inst [concat $macros $cells] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {[incr supply_faults] <= 5} { fail "$variant: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
      }
    }
  }
  if {$supply_faults == 0} { ok "$variant: every supply pin on VDD or VSS" }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "$variant: no $name net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { dict incr layers [[$wire getTechLayer] getName] }
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
      }
    }
    if {[lsort [dict keys $layers]] eq {Metal1 Metal5 TopMetal1}} { ok "$variant: $name straps on Metal1, Metal5 and TopMetal1" } else { fail "$variant: $name straps on [lsort [dict keys $layers]], not Metal1, Metal5 and TopMetal1" }
    if {[dict keys $pin_layers] eq {TopMetal1}} { ok "$variant: $name block pins on TopMetal1" } else { fail "$variant: $name block pins on [dict keys $pin_layers], not TopMetal1 alone" }
  }
  foreach inst $macros {
    set strapped 0
    set bbox [box_um [$inst getBBox]]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5" && [overlap $bbox [box_um $wire]]} { set strapped 1 }
      }
    }
    if {!$strapped} { fail "$variant: no Metal5 strap crosses [$inst getName]" }
  }

  # ROUTING LAYERS
  set high 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 5} { incr high }
    }
  }
  if {$high == 0} { ok "$variant: no signal wire above Metal5" } else { fail "$variant: $high signal shapes above Metal5" }

  # PINS
  set narrow_top [expr {$core_y0 + $::narrow_height}]
  set middle [expr {$core_y0 + $::narrow_height / 2.0}]
  set centre [expr {($core_x0 + $core_x1) / 2.0}]
  set pins [dict create]
  set pin_faults 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { fail "$variant: $name has [llength $bpins] pins"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set layer [[$box getTechLayer] getName]
    if {$x0 <= $die_x0 + 1e-6} { set edge west } elseif {$x1 >= $die_x1 - 1e-6} { set edge east } elseif {$y0 <= $die_y0 + 1e-6} { set edge south } elseif {$y1 >= $die_y1 - 1e-6} { set edge north } else { set edge inside }
    dict set pins $name [list $edge $layer $x $y]
    switch -glob -- $name {
      ring0_* { set rule [list west [expr {$y <= $middle}]] }
      ring1_* { set rule [list west [expr {$y >= $middle && $y <= $narrow_top}]] }
      host_* { set rule [list east [expr {$y <= $middle}]] }
      app_* { set rule [list east [expr {$y >= $middle && $y <= $narrow_top}]] }
      reg_* { set rule [list north [expr {abs($x - $centre) < 200}]] }
      scan_* { set rule [list south 1] }
      core_clk - core_rst_n { set rule [list south [expr {$x - $core_x0 < 100}]] }
      default { set rule [list none 0] }
    }
    lassign $rule wanted_edge in_span
    set wanted_layer [expr {$wanted_edge in {west east} ? "Metal3" : "Metal4"}]
    if {$edge ne $wanted_edge || !$in_span || $layer ne $wanted_layer} {
      if {[incr pin_faults] <= 5} { fail "$variant: $name on the $edge edge at ([format %.2f $x], [format %.2f $y]) on $layer, wanted $wanted_edge on $wanted_layer within its span" }
    }
  }
  if {$pin_faults == 0} { ok "$variant: [dict size $pins] pins on their edges, spans and layers" } elseif {$pin_faults > 5} { fail "$variant: [expr {$pin_faults - 5}] more pins misplaced" }

  # SCAN CHAINS
  # Follow each scan input through the SCD pins to its scan output.
  set scan_flops [dict create]
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] $inst }
  }
  set flop_total 0
  foreach inst $cells {
    if {[is_flop [$inst getMaster]]} { incr flop_total }
  }
  set seen [dict create]
  set chain_total 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { fail "$variant: no scan_in\[$chain\]"; continue }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
      lassign [reached $net] steps ports
      if {[llength $steps] != 1} break
      set step [lindex $steps 0]
      if {[dict exists $seen [$step getName]]} { fail "$variant: chain $chain loops at [$step getName]"; break }
      dict set seen [$step getName] $chain
      dict set clocks [clock_of $step] 1
      incr length
      set last $step
      set net [[$step findITerm Q] getNet]
    }
    set reaches [expr {[llength $steps] == 0 && "scan_out\[$chain\]" in $ports}]
    if {[llength $steps] > 1} { fail "$variant: chain $chain forks after [expr {$last eq "" ? "its scan input" : [$last getName]}]" }
    set domain [dict keys $clocks]
    set wanted [expr {$chain == 7 ? "reg_clk" : "core_clk"}]
    if {!$reaches || $length == 0} {
      fail "$variant: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    } elseif {$domain ne $wanted} {
      fail "$variant: chain $chain holds flops of $domain, not $wanted alone"
    } elseif {[first_stage $last]} {
      fail "$variant: chain $chain ends on [$last getName], the first stage of a synchronizer"
    } else {
      incr chain_total $length
    }
  }
  if {$chain_total == [dict size $scan_flops] && $chain_total == $flop_total && $flop_total > 0} {
    ok "$variant: eight chains hold all $flop_total flops"
  } else {
    fail "$variant: chains hold $chain_total of $flop_total flops ([dict size $scan_flops] scan flops)"
  }
}

proc is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && ![string match *lgcp* [$master getName]]}
}

# The SCD pins and ports that a net reaches through repair buffers.
proc reached {net} {
  set pins {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend pins $inst
      } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $pins $ports]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set pin [$cell findITerm $input]
    if {$pin eq "NULL"} break
    set net [$pin getNet]
  }
  return unknown
}

# A first stage takes its D from a flop of the other clock or straight from a
# reset pin.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] { if {[$bterm getName] in {core_rst_n reg_rst_n}} { return 1 } }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {![is_flop [$source getMaster]]} { return 0 }
  return [expr {[clock_of $source] ne [clock_of $inst]}]
}

# PLACED DESIGNS
set designs {}
foreach {variant target height} [list base 50 $base_height narrow 55 $narrow_height] {
  set path [env_or [string toupper $variant]_ODB ""]
  if {$path eq ""} continue
  if {![file exists $path]} { fail "$variant database $path is missing"; continue }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  if {[info exists ::env(FLOORPLAN_DAMAGE)]} { source $::env(FLOORPLAN_DAMAGE) }
  check_design $block $variant $target $height
  set die_top [um [[$block getDieArea] yMax]]
  set pinlist [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict set pinlist [$bterm getName] [list [[$box getTechLayer] getName] {*}[box_um $box]]
  }
  lappend designs $variant [list $die_top $pinlist]
}
if {![llength $designs]} { fail "no placed database given (BASE_ODB, NARROW_ODB)" }

# BOTH OUTLINES
# West, east and south pins are the same shapes, north pins move with the edge.
if {[dict exists $designs base] && [dict exists $designs narrow]} {
  lassign [dict get $designs base] base_top base_pins
  lassign [dict get $designs narrow] narrow_top narrow_pins
  set shift [expr {$base_top - $narrow_top}]
  set moved 0
  dict for {name shape} $base_pins {
    if {![dict exists $narrow_pins $name]} { fail "narrow outline lacks pin $name"; incr moved; continue }
    set other [dict get $narrow_pins $name]
    if {[string match reg_* $name]} {
      lset other 2 [expr {[lindex $other 2] + $shift}]
      lset other 4 [expr {[lindex $other 4] + $shift}]
    }
    set same [expr {[lindex $shape 0] eq [lindex $other 0]}]
    foreach a [lrange $shape 1 end] b [lrange $other 1 end] { if {abs($a - $b) > 0.001} { set same 0 } }
    if {!$same} {
      if {[incr moved] <= 5} { fail "pin $name is $other in the narrow outline, $shape in the base" }
    }
  }
  if {$moved == 0} { ok "west, east and south pins equal in both outlines, north pins moved by [format %.2f $shift] um" }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
