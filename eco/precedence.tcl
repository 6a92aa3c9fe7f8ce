# RELEASE 1.1: SUPERVISOR PRECEDENCE
# Sourced by flow/eco.tcl (ECO_EDIT_TCL) on a copy of the routed 1.0 layout.
# It adds register 0x07 on the register side, its copy in the core and the
# precedence byte of both beacon builders. Objects are found by the names
# that synthesis gave them, and every new cell is named precedence_*.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set added_cells {}

proc um {value} { expr {round($value * $::dbu)} }

# REGISTERS BY NAME
# A register whose synthesized name ends in an asynchronous set (PN1) is
# stored inverted in a flop with a clear, so its Q carries the complement.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[regexp {^(.*)\$(_[A-Z0-9]+_[A-Z0-9]+_)$} [$inst getName] -> name suffix]} {
    dict set registers $name [list $inst $suffix]
  }
}

proc bit {name index} { return "$name\\\[$index\\\]" }

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 1100 "no register $name in the layout" }
  lindex [dict get $::registers $name] 0
}

# The Q net of a register whose stored value is the register's own
# (inverted 0) or its complement (inverted 1).
proc register_q {name inverted} {
  lassign [dict get $::registers $name] inst suffix
  set stored_inverted [regexp {^_DFFE?_[PN][PN]1} $suffix]
  if {$stored_inverted != $inverted} {
    utl::error FLW 1101 "$name$suffix does not store its value as this ECO expects"
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { utl::error FLW 1102 "$name has no Q net" }
  return [tap $net]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 1103 "[$inst getName]/$pin is not connected" }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { utl::error FLW 1104 "net $name exists already" }
  odb::dbNet_create $::block $name
}

# A new cell with its pins on the given nets, placed at a point in um.
proc cell {master name connections x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 1105 "cannot create $name ($master)" }
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc mean_location {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A gate in front of a register's D pin, which it then drives. Returns the
# net that drove D before.
proc take_d {inst gate_output} {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old eq "NULL"} { utl::error FLW 1106 "[$inst getName]/D is not connected" }
  $iterm disconnect
  $iterm connect $gate_output
  return $old
}

# BUFFER TREES
# Reset, scan enable and clock reach their pins through trees of buffers.
# A new pin joins a net of the tree with room under the fanout limit near it.
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

# A net with the value of the given one and room for one more load: the net
# itself, the output of a buffer on it, or a new buffer that takes over the
# load with the most setup slack, so that the net keeps its load count.
set taps 0
proc tap {net} {
  if {[load_count $net] < $::fanout_limit} { return $net }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![is_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [load_count $output] < $::fanout_limit} { return $output }
  }
  set moved ""
  set best_slack -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {![llength $pin]} { utl::error FLW 1118 "no timing pin for $name" }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack > $best_slack} {
      set moved $iterm
      set best_slack $slack
    }
  }
  if {$moved eq ""} { utl::error FLW 1109 "no load of [$net getName] can move behind a buffer" }
  set name precedence_tap_$::taps
  incr ::taps
  set output [new_net $name]
  lassign [location [$moved getInst]] x y
  cell sg13g2_buf_2 ${name}_buffer [list A $net X $output] $x $y
  $moved disconnect
  $moved connect $output
  utl::info FLW 1117 [format "%s: [$net getName] is full, %s moved behind a buffer (setup slack %.3f ns)" \
    $name "[[$moved getInst] getName]/[[$moved getMTerm] getName]" $best_slack]
  return $output
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [pin_net [$driver getInst] A]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A" || ![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}

proc driver_distance {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 1e9 }
  lassign [location [$driver getInst]] driver_x driver_y
  expr {abs($driver_x - $x) + abs($driver_y - $y)}
}

# Connects each pin to the nearest net of the tree, among those that drive a
# pin of the same kind (leaves for a clock) and have room, within reach um.
# Returns the pins left over.
proc join_tree {sibling_net pins reach {kind ""}} {
  set candidates {}
  foreach net [tree_nets [tree_root $sibling_net]] {
    if {$kind ne ""} {
      set drives_kind 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $kind} { set drives_kind 1 }
      }
      if {!$drives_kind} continue
    }
    lappend candidates $net
  }
  set left {}
  foreach iterm $pins {
    lassign [location [$iterm getInst]] x y
    set best ""
    set best_distance $reach
    foreach net $candidates {
      if {[load_count $net] >= $::fanout_limit} continue
      set distance [driver_distance $net $x $y]
      if {$distance <= $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend left $iterm
    } else {
      $iterm connect $best
    }
  }
  return $left
}

# A new buffer for pins that found no room, fed from the nearest net of the
# tree with room, at the centre of the pins.
proc tree_buffer {sibling_net pins master name reach} {
  set insts [lmap iterm $pins { $iterm getInst }]
  lassign [mean_location $insts] x y
  set net [new_net $name]
  set buffer [cell $master ${name}_buffer [list X $net] $x $y]
  foreach iterm $pins { $iterm connect $net }
  set left [join_tree $sibling_net [list [$buffer findITerm A]] $reach]
  if {[llength $left]} { utl::error FLW 1107 "no net of the tree of [$sibling_net getName] has room for $name within $reach um" }
  return $buffer
}

# REGISTER SIDE
# held_precedence is written like the other static registers, from the
# bank's gated clock, and the configuration write that flips cfg_toggle now
# covers 0x01 to 0x07.
set ring u_regs.u_ring
set address {}
for {set i 0} {$i < 8} {incr i} { lappend address [register_q [bit $ring.reg_addr $i] 0] }
set address_flops [lmap i {0 1 2 3 4 5 6 7} { register [bit $ring.reg_addr $i] }]
lassign [mean_location $address_flops] x y

set upper_any [new_net precedence_upper_any]
cell sg13g2_or4_1 precedence_upper_or [list A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] D [lindex $address 6] X $upper_any] $x $y
set upper_zero [new_net precedence_upper_zero]
cell sg13g2_nor2_1 precedence_upper_nor [list A $upper_any B [lindex $address 7] Y $upper_zero] $x $y
set address_7 [new_net precedence_address_7]
cell sg13g2_and4_1 precedence_address_and [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D $upper_zero X $address_7] $x $y

# Two copies of the write strobe keep each under the fanout limit: the first
# for cfg_toggle and bits 0 to 3, the second for bits 4 to 7.
lassign [location [register $ring.write_commit]] x y
set write_7 {}
foreach copy {0 1} {
  set net [new_net precedence_write_7_$copy]
  cell sg13g2_and2_1 precedence_write_and_$copy [list A [register_q $ring.write_commit 0] B $address_7 X $net] $x $y
  lappend write_7 $net
}

# cfg_toggle flips on a write of 0x07 as well. Where the old logic flips it
# in the same cycle, the result is the same single flip.
set toggle [register $ring.cfg_toggle]
set toggle_q [register_q $ring.cfg_toggle 0]
lassign [location $toggle] x y
set toggle_flipped [new_net precedence_toggle_flipped]
cell sg13g2_inv_1 precedence_toggle_inv [list A $toggle_q Y $toggle_flipped] $x $y
set toggle_next [new_net precedence_toggle_next]
set toggle_mux [cell sg13g2_mux2_1 precedence_toggle_mux [list A1 $toggle_flipped S [lindex $write_7 0] X $toggle_next] $x $y]
[$toggle_mux findITerm A0] connect [take_d $toggle $toggle_next]

set held_flops {}
for {set i 0} {$i < 8} {incr i} {
  set sibling [register [bit $ring.held_age $i]]
  lassign [location $sibling] x y
  set name [bit $ring.held_precedence $i]
  set q [new_net [bit u_regs.held_precedence $i]]
  set d [new_net precedence_held_next_$i]
  set flop [cell sg13g2_sdfrbpq_1 "$name\$_DFFE_PN0P_" [list Q $q D $d] $x $y]
  cell sg13g2_mux2_1 precedence_held_mux_$i [list A0 $q A1 [register_q [bit $ring.packet_data $i] 0] S [lindex $write_7 [expr {$i / 4}]] X $d] $x $y
  lappend held_flops $flop
}

# Read data: packet_data[15:8] takes read_value[7:0] at byte 3 of a read.
# For address 0x07 the old logic gives 0 there, so the new bits are ORed in.
# position resets to 7 and is stored inverted.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

# The net that a port drives, past its input buffer and hold cells, or the
# last one before it with room for another load.
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $net }
    set through [pin_net $inst X]
    if {[load_count $through] >= $::fanout_limit} { return $net }
    set net $through
  }
}

set valid [port_signal reg_in_valid]
if {[load_count $valid] >= $fanout_limit} { utl::error FLW 1108 "reg_in_valid has no net with room" }
lassign [location [register [bit $ring.position 0]]] x y
set position_low [new_net precedence_position_low]
cell sg13g2_nor2_1 precedence_position_nor [list A [register_q [bit $ring.position 0] 1] B [register_q [bit $ring.position 1] 1] Y $position_low] $x $y
set position_3 [new_net precedence_position_3]
cell sg13g2_and2_1 precedence_position_and [list A $position_low B [register_q [bit $ring.position 2] 1] X $position_3] $x $y
set read_7 [new_net precedence_read_7]
cell sg13g2_and4_1 precedence_read_and [list A $valid B $position_3 C [register_q $ring.is_read 0] D $address_7 X $read_7] $x $y
set held_q [lmap flop $held_flops { pin_net $flop Q }]
for {set i 0} {$i < 8} {incr i} {
  set flop [register [bit $ring.packet_data [expr {$i + 8}]]]
  lassign [location $flop] x y
  set next [new_net precedence_read_next_$i]
  set gate [cell sg13g2_a21o_1 precedence_read_or_$i [list A1 $read_7 A2 [lindex $held_q $i] X $next] $x $y]
  [$gate findITerm B1] connect [take_d $flop $next]
}

# CORE SIDE
# cfg_precedence is taken with the rest of the configuration, when the core
# is live and the synchronized toggle differs from the one last seen.
set core u_regs.u_core
lassign [location [register $core.cfg_seen]] x y
set toggle_new [new_net precedence_toggle_new]
cell sg13g2_xor2_1 precedence_toggle_xor [list A [register_q $core.cfg_delayed 0] B [register_q $core.cfg_seen 0] X $toggle_new] $x $y
set take [new_net precedence_take]
cell sg13g2_and4_1 precedence_take_and [list A $toggle_new B [register_q [bit $core.settle_count 0] 0] \
  C [register_q [bit $core.settle_count 1] 0] D [register_q $core.u_reg_alive_sync.q 0] X $take] $x $y

set core_flops {}
for {set i 0} {$i < 8} {incr i} {
  set sibling [register [bit $core.cfg_age_limit $i]]
  lassign [location $sibling] x y
  set q [new_net [bit cfg_precedence $i]]
  set d [new_net precedence_core_next_$i]
  set flop [cell sg13g2_sdfrbpq_1 "[bit $core.cfg_precedence $i]\$_DFFE_PN0P_" [list Q $q D $d] $x $y]
  cell sg13g2_mux2_1 precedence_core_mux_$i [list A0 $q A1 [lindex $held_q $i] S $take X $d] $x $y
  lappend core_flops $flop
}

# BEACONS
# Word 6 is built when word 5 is accepted (out_valid, the slice ready and
# word_index 5). Bits 7 to 0 of word 6 are 0 in the old logic, so the
# precedence bits are ORed into out_data there.
set beacon_gates {}
foreach port {0 1} {
  set beacon u_dlr.u_beacon$port
  set index_flops [lmap k {0 1 2 3} { register [bit $beacon.word_index $k] }]
  lassign [mean_location $index_flops] x y
  set index_other [new_net precedence_beacon${port}_index_other]
  cell sg13g2_nor3_1 precedence_beacon${port}_index_nor [list A [register_q [bit $beacon.word_index 1] 0] \
    B [register_q [bit $beacon.word_index 3] 0] C [register_q u_bcn${port}_slice.spare_valid 0] Y $index_other] $x $y
  set word_6 [new_net precedence_beacon${port}_word_6]
  cell sg13g2_and4_1 precedence_beacon${port}_word_and [list A [register_q $beacon.out_valid 0] \
    B [register_q [bit $beacon.word_index 0] 0] C [register_q [bit $beacon.word_index 2] 0] D $index_other X $word_6] $x $y
  for {set i 0} {$i < 8} {incr i} {
    set flop [register [bit $beacon.out_data $i]]
    lassign [location $flop] x y
    set next [new_net precedence_beacon${port}_next_$i]
    set gate [cell sg13g2_a21o_1 precedence_beacon${port}_or_$i [list A1 $word_6 X $next] $x $y]
    [$gate findITerm B1] connect [take_d $flop $next]
    dict lappend beacon_gates $i $gate
  }
}

# The beacons lie some hundred um from the core's configuration registers.
# Where a bit's wire to the farther beacon is longer than the reach of the
# register's own drive, a buffer beside the register drives it.
set buffer_length 200
set buffered 0
for {set i 0} {$i < 8} {incr i} {
  set flop [lindex $core_flops $i]
  lassign [location $flop] x y
  set farthest 0
  foreach gate [dict get $beacon_gates $i] {
    lassign [location $gate] gate_x gate_y
    set farthest [expr {max($farthest, abs($gate_x - $x) + abs($gate_y - $y))}]
  }
  set source [pin_net $flop Q]
  if {$farthest > $buffer_length} {
    set far [new_net precedence_beacon_bit_$i]
    cell sg13g2_buf_4 precedence_beacon_buffer_$i [list A $source X $far] $x $y
    set source $far
    incr buffered
  }
  foreach gate [dict get $beacon_gates $i] { [$gate findITerm A2] connect $source }
}
utl::info FLW 1110 "$buffered of 8 precedence bits buffered toward the beacons"

# CLOCK, RESET AND SCAN ENABLE
# Each new register joins the trees of its neighbour in the same register:
# a leaf with room within 100 um for the clock, or a new leaf buffer at the
# new registers fed from the level that feeds the neighbour's leaf.
proc tree_depths {root} {
  set depths [dict create [$root getName] 0]
  foreach net [tree_nets $root] {
    set depth [dict get $depths [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A" || ![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { dict set depths [$output getName] [expr {$depth + 1}] }
    }
  }
  return $depths
}

proc join_clock {flops siblings name} {
  set leaf [pin_net [lindex $siblings 0] CLK]
  set pins [lmap flop $flops { $flop findITerm CLK }]
  set left [join_tree $leaf $pins 100 CLK]
  if {![llength $left]} { return 0 }
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set feed [pin_net $leaf_driver A]
  set depths [tree_depths [tree_root $leaf]]
  set level [dict get $depths [$feed getName]]
  set insts [lmap iterm $left { $iterm getInst }]
  lassign [mean_location $insts] x y
  set net [new_net $name]
  set buffer [cell [[$leaf_driver getMaster] getName] ${name}_buffer [list X $net] $x $y]
  foreach iterm $left { $iterm connect $net }
  set best ""
  set best_distance 1e9
  foreach candidate [tree_nets [tree_root $leaf]] {
    if {[dict get $depths [$candidate getName]] != $level || [load_count $candidate] >= $::fanout_limit} continue
    set distance [driver_distance $candidate $x $y]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 1111 "no net at the level of [$feed getName] has room for $name" }
  [$buffer findITerm A] connect $best
  utl::info FLW 1112 [format "%s: new leaf buffer for %d registers, fed from %s %.0f um away" $name [llength $left] [$best getName] $best_distance]
  return 1
}

proc join_other {flops siblings pin name} {
  set pins [lmap flop $flops { $flop findITerm $pin }]
  set left [join_tree [pin_net [lindex $siblings 0] $pin] $pins 200]
  if {[llength $left]} {
    tree_buffer [pin_net [lindex $siblings 0] $pin] $left sg13g2_buf_2 $name 400
  }
}

set held_siblings [lmap i {0 1 2 3 4 5 6 7} { register [bit $ring.held_age $i] }]
set core_siblings [lmap i {0 1 2 3 4 5 6 7} { register [bit $core.cfg_age_limit $i] }]
set leaves [expr {[join_clock $held_flops $held_siblings precedence_held_clock] + \
  [join_clock $core_flops $core_siblings precedence_core_clock]}]
join_other $held_flops $held_siblings RESET_B precedence_held_reset
join_other $core_flops $core_siblings RESET_B precedence_core_reset
join_other $held_flops $held_siblings SCE precedence_held_scan_enable
join_other $core_flops $core_siblings SCE precedence_core_scan_enable
utl::info FLW 1113 "$leaves new clock leaves"

# SCAN CHAINS
# The new registers go into a chain of their own clock, between two whole
# segments next to their neighbours: after a register whose Q does not feed
# only the D pin of the next one in the chain.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { return $inst }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return "" }
    set net [pin_net $inst A]
  }
  return ""
}

proc insert_in_chain {flops siblings} {
  set block $::block
  set successor [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [lsearch -exact $flops $inst] >= 0} continue
    set source [scan_source [$inst findITerm SCD]]
    if {$source ne ""} { dict set successor [$source getName] $inst }
  }
  lassign [mean_location $flops] x y
  set best ""
  set best_distance 1e9
  dict for {name next} $successor {
    set inst [$block findInst $name]
    if {[lsearch -exact $siblings $inst] < 0} continue
    set loads [input_loads [pin_net $inst Q]]
    if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $next && [[[lindex $loads 0] getMTerm] getName] eq "D"} continue
    set distance [driver_distance [pin_net $inst Q] $x $y]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 1114 "no place in a scan chain next to [[lindex $siblings 0] getName]" }
  set next [dict get $successor [$best getName]]
  set scan_in [$next findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [pin_net $flop Q]
  }
  $scan_in connect $net
  utl::info FLW 1115 "[llength $flops] registers in the scan chain between [$best getName] and [$next getName]"
}

insert_in_chain $held_flops $held_siblings
insert_in_chain $core_flops $core_siblings
utl::info FLW 1116 "[llength $added_cells] cells added by the precedence change"

# HOLD
# The register ring's clock carries 1 ns of hold uncertainty, so each new
# short path on reg_clk needs delay cells, as its 1.0 neighbours have. The
# flow's hold repair puts them in with its 0.1 ns margin, which also lifts
# any 1.0 path still under that margin (at narrow the one at +0.026 ns).
repair_timing_helper -hold
