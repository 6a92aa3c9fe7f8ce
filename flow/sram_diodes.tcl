# SRAM INPUT DIODES
# OpenROAD reads neither the metal nor the gates inside an SRAM, so a net into
# one can pass check_antennas and still break the rule in the GDS. Each SRAM
# input driven by logic gets a diode of its own just outside the pin-face
# halo, on the path to the pin. Tied inputs share a tie cell with up to seven
# neighbours (flow/floorplan.tcl), and that cell is moved to the same place
# below the middle pin of its group, so that its driver protects them. A diode
# on each of the 3,296 tied pins would take the base outline out of its
# utilization band. The procedures keep this true as the repairs change the
# nets, so they run after each.
set ::sram_diode_master sg13g2_antennanp
set ::sram_diode_reach 75
set ::sram_tie_slack 20

proc sram_pin_place {iterm} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(HALO_PIN_FACE) * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::sram_diode_master]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
    return [list $x [expr {[$macro yMin] - $halo - [$master getHeight]}]]
  }
  return [list $x [expr {[$macro yMax] + $halo}]]
}

proc is_tie {iterm} {
  expr {$iterm ne "NULL" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}
}

# Logic-driven SRAM inputs, and the tie cells of the tied ones with the place
# below the middle pin of each group
proc sram_diode_targets {} {
  set targets {}
  set ties [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set driver [$net getFirstOutput]
      if {[is_tie $driver]} {
        dict lappend ties [$driver getInst] [list [[$iterm getBBox] xMin] $iterm]
      } else {
        lappend targets [list $iterm $net {*}[sram_pin_place $iterm]]
      }
    }
  }
  set tie_places {}
  dict for {tie pins} $ties {
    set pins [lsort -integer -index 0 $pins]
    set middle [lindex $pins [expr {[llength $pins] / 2}] 1]
    lappend tie_places [list $tie {*}[sram_pin_place $middle]]
  }
  return [list $targets $tie_places]
}

proc sram_diode_distance {inst x y} {
  set box [$inst getBBox]
  expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}
}

proc place_sram_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_diode_master]
  set reach [expr {round($::sram_diode_reach * $dbu)}]

  # Diodes already placed, by net
  set free [dict create]
  set index 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^sram_diode_([0-9]+)$} $name -> number]} continue
    set index [expr {max($index, $number + 1)}]
    set net [[$inst findITerm A] getNet]
    dict lappend free [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }

  # One diode for each pin: the nearest in reach on its net, or a new one
  set kept 0
  set added 0
  lassign [sram_diode_targets] targets tie_places
  foreach target $targets {
    lassign $target iterm net x y
    set name [$net getName]
    set best ""
    if {[dict exists $free $name]} {
      foreach inst [dict get $free $name] {
        set distance [sram_diode_distance $inst $x $y]
        if {$distance <= $reach && ($best eq "" || $distance < [sram_diode_distance $best $x $y])} { set best $inst }
      }
    }
    if {$best ne ""} {
      dict set free $name [lsearch -all -inline -not -exact [dict get $free $name] $best]
      incr kept
      continue
    }
    set inst [odb::dbInst_create $block $master sram_diode_$index]
    incr index
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }

  # Diodes whose pin went to another net or moved out of reach
  set removed 0
  foreach insts [dict values $free] {
    foreach inst $insts {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # Tie cells away from their place
  set moved 0
  set slack [expr {round($::sram_tie_slack * $dbu)}]
  foreach item $tie_places {
    lassign $item tie x y
    if {[sram_diode_distance $tie $x $y] <= $slack} continue
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr moved
  }
  global_connect
  utl::info FLW 1301 "SRAM input diodes: $kept kept, $added added, $removed removed; $moved tie cells moved to their pins"
  return [expr {$added + $removed + $moved}]
}

# Run after legalization: every logic-driven SRAM input must have its diode
# in reach, and every tie cell of SRAM pins its place.
proc check_sram_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::sram_diode_reach * $dbu)}]
  lassign [sram_diode_targets] targets tie_places
  set farthest 0
  set missing 0
  foreach target $targets {
    lassign $target iterm net x y
    set nearest ""
    foreach load [$net getITerms] {
      if {![string match sram_diode_* [[$load getInst] getName]]} continue
      set distance [sram_diode_distance [$load getInst] $x $y]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq "" || $nearest > $reach} {
      incr missing
      utl::warn FLW 1302 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no diode within $::sram_diode_reach um of its place"
    } else {
      set farthest [expr {max($farthest, $nearest)}]
    }
  }

  set tie_farthest 0
  foreach item $tie_places {
    lassign $item tie x y
    set distance [sram_diode_distance $tie $x $y]
    if {$distance > $reach} {
      incr missing
      utl::warn FLW 1302 "tie cell [$tie getName] is [expr {$distance / $dbu}] um from its place"
    }
    set tie_farthest [expr {max($tie_farthest, $distance)}]
  }
  utl::info FLW 1303 [format "SRAM input diodes: %d, farthest %.1f um from its place; %d tie cells, farthest %.1f um; %d out of reach" \
    [llength $targets] [expr {$farthest / double($dbu)}] [llength $tie_places] [expr {$tie_farthest / double($dbu)}] $missing]
  if {$missing} { utl::error FLW 1304 "$missing SRAM diodes or tie cells out of reach" }
}
