# SCAN FLOPS
# Swap every flop for its scan twin here, since scan_replace crashes on IHP
# once the power grid exists. Scan enable and chains are wired after global
# placement.
scan_replace

# SRAM TIE-OFFS
# The flow gives every tied pin a tie cell of its own, about 220 for each SRAM
# with its BIST and delay pins. Neighbouring pins of one SRAM share a tie cell
# instead, up to the Liberty fanout limit.
set tie_fanout 8
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set tie_master [[[$driver getInst] getMaster] getName]
    if {$tie_master ni {sg13g2_tiehi sg13g2_tielo}} continue
    dict lappend tied $tie_master [list [[[$iterm getMTerm] getBBox] xMin] $iterm]
  }
  dict for {tie_master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set group [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
      set shared [[lindex $group 0 1] getNet]
      foreach item [lrange $group 1 end] {
        set iterm [lindex $item 1]
        set own [$iterm getNet]
        set tie [[$own getFirstOutput] getInst]
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $own
      }
    }
  }
}

# PINS
# West, east and south pins lie below the narrow outline's north edge, so both
# outlines place them at the same spots. North pins follow the edge.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_urx [expr {[$die xMax] / double($dbu)}]
set ::die_ury [expr {[$die yMax] / double($dbu)}]
set core_llx $::env(CORE_LLX)
set core_lly $::env(CORE_LLY)
set core_width $::env(CORE_WIDTH)
set side_height $::env(CORE_HEIGHT_NARROW)
set ::track_x 0.48
set ::track_y 0.42

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} { utl::error FLW 911 "no port matches $pattern" }
    foreach port $found { lappend names [get_full_name $port] }
  }
  return $names
}

# Ports of one interface, rx side first, each bus in bit order.
proc stream_ports {prefix} {
  set names {}
  foreach direction {rx tx} {
    foreach field {data keep last error valid ready} {
      set bits [get_ports -quiet "${prefix}_${direction}_${field}*"]
      lappend names {*}[lsort -dictionary [lmap port $bits { get_full_name $port }]]
    }
  }
  return $names
}

proc app_ports {} {
  set names {}
  foreach direction {in out} {
    foreach field {data last valid ready} {
      set bits [get_ports -quiet "app_${direction}_${field}*"]
      lappend names {*}[lsort -dictionary [lmap port $bits { get_full_name $port }]]
    }
  }
  return $names
}

# Spread pins evenly over a span of an edge, on the layer's tracks.
proc spread_pins {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    place_edge_pin $name $edge $along
    incr index
  }
}

proc place_edge_pin {name edge along} {
  global die_urx die_ury track_x track_y
  switch -- $edge {
    west  { set layer Metal3; set at [list 0 [expr {round($along / $track_y) * $track_y}]] }
    east  { set layer Metal3; set at [list $die_urx [expr {round($along / $track_y) * $track_y}]] }
    south { set layer Metal4; set at [list [expr {round($along / $track_x) * $track_x}] 0] }
    north { set layer Metal4; set at [list [expr {round($along / $track_x) * $track_x}] $die_ury] }
  }
  set size [expr {$layer eq "Metal3" ? {1.2 0.3} : {0.3 1.2}}]
  place_pin -pin_name $name -layer $layer -location $at -pin_size $size -force_to_die_boundary
}

set middle [expr {$core_lly + $side_height / 2.0}]
set side_top [expr {$core_lly + $side_height}]
spread_pins [stream_ports ring0] west $core_lly $middle
spread_pins [stream_ports ring1] west $middle $side_top
spread_pins [stream_ports host] east $core_lly $middle
spread_pins [app_ports] east $middle $side_top

# Register ring in the north centre, at a fixed pitch.
set reg_names [port_names {reg_clk reg_rst_n reg_in_valid reg_in_data* reg_out_valid reg_out_data*}]
set reg_pitch 9.6
set centre [expr {$core_llx + $core_width / 2.0}]
set reg_from [expr {$centre - $reg_pitch * [llength $reg_names] / 2.0}]
set index 0
foreach name $reg_names {
  place_edge_pin $name north [expr {$reg_from + $index * $reg_pitch}]
  incr index
}

# Clock and reset at the southwest corner, next to the clock root.
place_edge_pin core_clk south [expr {$core_llx + 20.0}]
place_edge_pin core_rst_n south [expr {$core_llx + 30.0}]

# Each core chain's ends sit under its share of the width, the reg_clk chain
# and the scan controls at the centre.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x [expr {$core_llx + ($chain + 0.5) * $core_width / $core_chains}]
  place_edge_pin "scan_in\[$chain\]" south [expr {$x - 4.8}]
  place_edge_pin "scan_out\[$chain\]" south [expr {$x + 4.8}]
}
place_edge_pin "scan_in\[$core_chains\]" south [expr {$centre - 28.8}]
place_edge_pin "scan_out\[$core_chains\]" south [expr {$centre - 24.0}]
place_edge_pin scan_en south [expr {$centre + 24.0}]
place_edge_pin scan_mode south [expr {$centre + 28.8}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 912 "pins left unplaced: $unplaced" }
