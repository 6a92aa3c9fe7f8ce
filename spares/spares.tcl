# RELEASE 1.2: SPARE CELLS
# Sourced by flow/eco.tcl (ECO_EDIT_TCL) on a copy of the routed 1.1 layout.
# Every new cell and net is named spare_<island>_*.
source [file join [file dirname [info script]] islands.tcl]

proc new_net {name {type SIGNAL}} {
  if {[$::block findNet $name] ne "NULL"} { utl::error FLW 1220 "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  return $net
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

# CLOCK BRANCHES
# A spare leaf hangs on an ungated net of its domain's tree with room under
# the fanout limit, within reach of the island. It is placed beside that net,
# so the tree's own wires barely change and the long wire is the leaf's. Of
# the nets in reach, it takes the one that brings the spare flops closest to
# the registers around the island, inside the skew and insertion limits.
# Trunk, spine and rib nets are left out, and so are the SRAMs' own clock
# nets, whose weak drivers a long stub slowed by 0.4 ns (trial on 1.1 narrow).
# The leaf's wire is not yet routed when the candidates are timed, and in
# that trial routed wires of 250 to 290 um added between 15 and 170 ps, so a
# candidate must keep the flops inside the window at either bound.
set leaf_delay 0.13                         ;# ns, a leaf at the slow corner
set wire_delay {0.00005 0.0006}             ;# ns per um of the leaf's wire, slow corner
set branch_reach 200.0                      ;# um from the island to a pin of the net
set neighbourhood 100.0                     ;# um, registers that set an island's target
set skew_limit 0.6
set insertion_limit 3.0
set arrival_guard 0.05

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getNet] }
  }
  return NULL
}

proc tree_nets {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set output [output_net $inst]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  lmap net [lrange $nets 1 end] {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^clock_(trunk|spine|rib|sram)_} [$driver getName]]} continue
    set net
  }
}

proc late_arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "NULL"} { utl::error FLW 1227 "the timer does not know [$inst getName]/$pin" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sta_pin vertices] 0] rise max]
  if {$path eq "NULL"} { utl::error FLW 1228 "no clock arrives at [$inst getName]/$pin" }
  expr {[$path arrival] * 1e9}
}

# The arrival at a net is that at its driver's output.
proc net_arrival {net} {
  if {![dict exists $::net_arrivals [$net getName]]} {
    set driver [$net getFirstOutput]
    dict set ::net_arrivals [$net getName] [late_arrival [$driver getInst] [[$driver getMTerm] getName]]
  }
  dict get $::net_arrivals [$net getName]
}

proc nearest_pin {net x y} {
  set nearest {1e12 0 0}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < [lindex $nearest 0]} { set nearest [list $distance $pin_x $pin_y] }
  }
  return $nearest
}

sta::worst_slack_cmd max
set net_arrivals [dict create]
set branches [dict create core_clk [tree_nets core_clk] reg_clk [tree_nets reg_clk]]
set register_arrivals {}
foreach register $registers {
  lassign $register x y clock unit name
  lappend register_arrivals [list $x $y $clock [late_arrival [$block findInst $name] CLK]]
}

# Every sink of a domain, SRAM clock pins too, bounds its window.
proc arrival_window {domain} {
  set arrivals {}
  foreach entry $::register_arrivals {
    if {[lindex $entry 2] eq $domain} { lappend arrivals [lindex $entry 3] }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[lindex [clock_source $net] 0] eq $domain} { lappend arrivals [late_arrival $inst [[$iterm getMTerm] getName]] }
    }
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  list [expr {$late - $::skew_limit + $::arrival_guard}] \
    [expr {min($early + $::skew_limit, $::insertion_limit) - $::arrival_guard}] $early $late
}
set windows [dict create core_clk [arrival_window core_clk] reg_clk [arrival_window reg_clk]]

# Candidates in order of their predicted distance from the target.
proc branch_candidates {domain x y} {
  set nearby {}
  set all {}
  foreach entry $::register_arrivals {
    lassign $entry register_x register_y clock arrival
    if {$clock ne $domain} continue
    lappend all $arrival
    if {abs($register_x - $x) + abs($register_y - $y) <= $::neighbourhood} { lappend nearby $arrival }
  }
  lassign [dict get $::windows $domain] low high
  set target [expr {min(max([median [expr {[llength $nearby] ? $nearby : $all}]], $low), $high)}]
  set candidates {}
  foreach net [dict get $::branches $domain] {
    if {[load_count $net] >= $::fanout_limit} continue
    lassign [nearest_pin $net $x $y] distance pin_x pin_y
    if {$distance > $::branch_reach} continue
    set predicted [expr {[net_arrival $net] + $::leaf_delay + [tcl::mathop::+ {*}$::wire_delay] / 2 * $distance}]
    lappend candidates [list [expr {abs($predicted - $target)}] $net $distance $pin_x $pin_y]
  }
  if {![llength $candidates]} { utl::error FLW 1221 "no $domain net with room within $::branch_reach um of ([format %.0f $x], [format %.0f $y])" }
  list $target [lsort -real -index 0 $candidates]
}

# CELLS
set spare_count 0
set spare_flops [dict create]
foreach island $islands {
  set name spare_[dict get $island name]
  set cells [dict create]
  foreach cell [dict get $island cells] {
    lassign $cell kind n master x y
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind$n]
    if {$inst eq "NULL"} { utl::error FLW 1222 "cannot create ${name}_$kind$n" }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    dict lappend cells $kind $inst
    incr spare_count
  }

  # Clears to the tie-high, with the first gate inputs after them; flop data,
  # scan data and scan enable and the other inputs to the tie-lows.
  set high [list [new_net ${name}_high0]]
  [[dict get $cells tiehi] findITerm L_HI] connect [lindex $high 0]
  set lows {}
  set low_index 0
  foreach tie [dict get $cells tielo] {
    set net [new_net ${name}_low$low_index]
    [$tie findITerm L_LO] connect $net
    lappend lows $net
    incr low_index
  }
  set high_free $fanout_limit
  set low_loads 0
  dict for {kind insts} $cells {
    if {$kind in {leaf diode tiehi tielo}} continue
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
        if {[$mterm getName] eq "RESET_B" || ($kind ne "flop" && $high_free > 0)} {
          if {$high_free == 0} { utl::error FLW 1223 "$name: more clears than one tie-high serves" }
          $iterm connect [lindex $high 0]
          incr high_free -1
        } else {
          set net [lindex $lows [expr {$low_loads / $fanout_limit}]]
          if {$net eq ""} { utl::error FLW 1224 "$name: too few tie-lows" }
          $iterm connect $net
          incr low_loads
        }
      }
    }
  }

  # Each candidate is timed in place, with the leaf's wire at both bounds,
  # and the one closest to the target inside the window is kept.
  set domain [dict get $island domain]
  set leaf [odb::dbInst_create $block [$db findMaster [lindex $leaf_cells 1]] ${name}_leaf0]
  incr spare_count
  set clock [new_net ${name}_clock CLOCK]
  [$leaf findITerm X] connect $clock
  set flops [dict get $cells flop]
  foreach flop $flops { [$flop findITerm CLK] connect $clock }
  dict set spare_flops $name $flops
  lassign [branch_candidates $domain [dict get $island x] [dict get $island y]] target candidates
  lassign [dict get $windows $domain] low high
  set kept {}
  set kept_error 1e12
  lassign $wire_delay wire_low wire_high
  foreach candidate [lrange $candidates 0 11] {
    lassign $candidate cost branch distance
    [$leaf findITerm A] connect $branch
    sta::worst_slack_cmd max
    set arrivals [lmap flop $flops { late_arrival $flop CLK }]
    [$leaf findITerm A] disconnect
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] + $wire_low * $distance}]
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] + $wire_high * $distance}]
    if {$earliest < $low || $latest > $high} continue
    set error [expr {abs(($earliest + $latest) / 2 - $target)}]
    if {$error < $kept_error} {
      set kept [list {*}$candidate $earliest $latest]
      set kept_error $error
    }
    if {$error < 0.03} break
  }
  if {![llength $kept]} {
    foreach candidate [lrange $candidates 0 11] {
      utl::warn FLW 1231 [format "%s: tried %s, arrival %.3f ns, %.0f um" $name [[lindex $candidate 1] getName] [net_arrival [lindex $candidate 1]] [lindex $candidate 2]]
    }
    utl::error FLW 1230 [format "%s: no net within reach puts its flops inside %.3f to %.3f ns" $name $low $high]
  }
  lassign $kept cost branch distance pin_x pin_y earliest latest
  [$leaf findITerm A] connect $branch
  set found [find_place $leaf_cells $pin_x $pin_y 100.0 {}]
  if {![llength $found]} { utl::error FLW 1232 "$name: no room for the leaf beside [$branch getName]" }
  set placed [lindex $found 3]
  take $placed
  lassign [lindex $placed 0] kind n master x y
  $leaf setOrient [dict get $row_orient $y]
  $leaf setLocation [um $x] [um $y]
  $leaf setPlacementStatus PLACED
  utl::info FLW 1225 [format "%s: leaf on %s (%d loads now) at (%.1f, %.1f), %.0f um from the island, flops at %.3f to %.3f ns with the wire, target %.3f ns" \
    $name [$branch getName] [load_count $branch] $x $y $distance $earliest $latest $target]
}
utl::info FLW 1226 "$spare_count spare cells in [llength $islands] islands"

# The spare flops' arrivals against the window, before the new nets are routed.
sta::worst_slack_cmd max
foreach domain {core_clk reg_clk} {
  set late {}
  dict for {name flops} $spare_flops {
    if {[string match spare_r* $name] != ($domain eq "reg_clk")} continue
    foreach flop $flops { lappend late [late_arrival $flop CLK] }
  }
  lassign [dict get $windows $domain] low high early latest
  utl::info FLW 1229 [format "%s spare flops: late arrival %.3f to %.3f ns, sinks %.3f to %.3f ns, window %.3f to %.3f ns" $domain \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $early $latest $low $high]
}
