set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop_on_failures {} {
  if {$::failures} {
    puts "readiness: $::failures failed"
    exit 1
  }
}

foreach name {SPARES_ODB SPARES_SPEF_DIR SPARES_REPORT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
stop_on_failures
set spef [file join $::env(SPARES_SPEF_DIR) fast_1p32V_m40C.spef]
set cell_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach path [list $::env(SPARES_ODB) $cell_liberty $spef] {
  if {![file exists $path]} { fail "$path is missing" }
}
stop_on_failures

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] cells.tcl]
stop_on_failures
set island_names [lsort -dictionary [dict keys $islands]]

proc island_domain {island} { expr {[string match r* $island] ? "reg_clk" : "core_clk"} }

proc island_cells {island kind} {
  lmap cell [dict get $::islands $island] {
    if {[lindex $cell 1] ne $kind} continue
    lindex $cell 2
  }
}

# TIMING AT THE FAST CORNER
# The kit's SRAM views serve: the flow's copies differ only in limits.
set sram_libraries {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {![$cell isBlock]} continue
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$cell getName]_fast_1p32V_m55C.lib
    if {![file exists $path]} { fail "$path is missing" }
    lappend sram_libraries $path
  }
}
stop_on_failures
read_liberty $cell_liberty
foreach path $sram_libraries { read_liberty $path }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $spef
set wires "from sign-off's extraction $spef"

# REGISTERS AND DOMAINS
source [file join [file dirname [info script]] units.tcl]

set registers {}
set domain_counts [dict create core_clk 0 reg_clk 0 unknown 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set domain [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
  if {$domain ni {core_clk reg_clk}} { set domain unknown }
  dict incr domain_counts $domain
  lappend registers [list {*}[centre $inst] $domain [$inst getName]]
}

# A delay cell put in front of a D pin sees the slew that now arrives there.
set input_slews [dict create]
foreach domain {core_clk reg_clk} {
  set slews {}
  foreach register $registers {
    lassign $register x y register_domain name
    if {$register_domain ne $domain} continue
    set pin [sta::find_pin $name/D]
    if {$pin eq "NULL"} continue
    set slew [get_property $pin slew_min]
    if {$slew ne "" && $slew > 0} { lappend slews $slew }
  }
  if {![llength $slews]} {
    fail "the timer returns no slew at the D pins of $domain registers"
    continue
  }
  dict set input_slews $domain [lindex [lsort -real $slews] [expr {[llength $slews] / 2}]]
}
stop_on_failures

# DELAY CELLS
# Each free spare delay cell, its output on no net yet, drives a net of its
# own made for the query, loaded with a flop's D pin and the nominal wire.
# The database is not written.
set d_pin [get_lib_pins -quiet */sg13g2_sdfrbpq_1/D]
if {![llength $d_pin]} { fail "the fast Liberty has no sg13g2_sdfrbpq_1/D"; stop_on_failures }
set d_capacitance [get_property [lindex $d_pin 0] capacitance]
set wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
set nominal_wire 30.0                       ;# um, across an island's planned box
set load [expr {$d_capacitance + $nominal_wire * $wire_capacitance}]

set probes {}
foreach island $island_names {
  set slew [dict get $input_slews [island_domain $island]]
  foreach inst [island_cells $island delay] {
    set output [$inst findITerm X]
    if {$output ne "NULL"} {
      if {[$output getNet] ne "NULL"} continue
      set net [odb::dbNet_create $block readiness_probe_[llength $probes]]
      $output connect $net
      set_load $load [get_nets [$net getName]]
    }
    set input [sta::find_pin [$inst getName]/A]
    if {$input ne "NULL"} { set_assigned_transition -min $slew $input }
    lappend probes [list $island $inst]
  }
}
sta::find_delays

set free_delays [dict create]
set hold_delays [dict create]
foreach island $island_names {
  dict set free_delays $island 0
  dict set hold_delays $island 0.0
}
foreach probe $probes {
  lassign $probe island inst
  set input [sta::find_pin [$inst getName]/A]
  set output [sta::find_pin [$inst getName]/X]
  set edge [expr {$input eq "NULL" || $output eq "NULL" ? {} : [get_timing_edges -from $input -to $output]}]
  set delay ""
  if {[llength $edge]} {
    set delay [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  }
  if {$delay eq "" || $delay <= 0} {
    fail "the timer returns no delay from [$inst getName]/A to X"
    continue
  }
  dict incr free_delays $island
  dict set hold_delays $island [expr {[dict get $hold_delays $island] + $delay}]
}
stop_on_failures

# CLOCK LOADS
set fanout_limit 8
proc load_count {net} {
  if {$net eq "NULL"} { return "" }
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

proc against_limit {count} {
  if {$count eq ""} { return none }
  expr {$count > $::fanout_limit ? "$count/$::fanout_limit over" : "$count/$::fanout_limit"}
}

# REACH
# Each register is served by the nearest island of its domain, measured to
# the island's flops.
set island_centres [dict create]
foreach island $island_names {
  set flops [island_cells $island flop]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $flops]} { fail "island $island has no flop"; continue }
  dict set island_centres $island [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}
stop_on_failures

set reaches [dict create]
set served [dict create]
foreach island $island_names { dict set served $island 0 }
foreach register $registers {
  lassign $register x y domain
  set nearest ""
  set nearest_distance 1e12
  foreach island $island_names {
    if {[island_domain $island] ne $domain} continue
    lassign [dict get $island_centres $island] centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest $island
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} continue
  dict incr served $nearest
  if {![dict exists $reaches $nearest] || $nearest_distance > [dict get $reaches $nearest]} { dict set reaches $nearest $nearest_distance }
}

# REPORT
proc table {columns rows} {
  set widths [lmap column $columns { string length [lindex $column 0] }]
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set lines {}
  foreach row [linsert $rows 0 [lmap column $columns { lindex $column 0 }]] {
    set fields {}
    foreach value $row column $columns width $widths {
      lappend fields [format [expr {[lindex $column 1] eq "left" ? "%-*s" : "%*s"}] $width $value]
    }
    lappend lines [string trimright [join $fields "  "]]
  }
  return $lines
}

set report {}
lappend report "Spare capacity of the 1.2 layout $::env(SPARES_ODB)" ""
lappend report "Registers: [dict get $domain_counts core_clk] on core_clk, [dict get $domain_counts reg_clk] on reg_clk, [dict get $domain_counts unknown] reaching neither port"
lappend report "Timing: fast corner, [file tail $cell_liberty] and the SRAMs' fast_1p32V_m55C views, wires $wires"
lappend report [format "Hold delay: sum over the island's free delay cells (output on no net) of the smaller of rise and fall delay (min analysis), each cell driving %.2f fF:" [expr {$load * 1000}]]
lappend report [format "  the D pin of sg13g2_sdfrbpq_1 (%.2f fF) and a nominal wire of %.0f um at %.3f fF/um, lumped (%.2f fF)" \
  [expr {$d_capacitance * 1000}] $nominal_wire [expr {$wire_capacitance * 1000}] [expr {$nominal_wire * $wire_capacitance * 1000}]]
lappend report [format "  input slew the median over the domain's register D pins of the smaller of rise and fall slew there (min analysis):\
  %.3f ns on core_clk, %.3f ns on reg_clk" \
  [dict get $input_slews core_clk] [dict get $input_slews reg_clk]]
lappend report "Loads: input pins and output ports on the net, antenna diodes included, against the limit of $fanout_limit" ""

lappend report "CELLS BY KIND"
set columns [list {island left} {domain left}]
foreach kind $kinds { lappend columns [list $kind right] }
lappend columns {total right}
set rows {}
foreach island $island_names {
  set row [list $island [island_domain $island]]
  foreach kind $kinds { lappend row [llength [island_cells $island $kind]] }
  lappend rows [concat $row [llength [dict get $islands $island]]]
}
lappend report {*}[table $columns $rows] ""

lappend report "CAPACITY"
set columns {{island left} {domain left} {"free delay cells" right} {"hold delay ns" right} {"leaf on net" left}
  {"net loads" right} {"own clock loads" right} {"registers served" right} {"reach um" right}}
set rows {}
foreach island $island_names {
  set leaf [lindex [island_cells $island leaf] 0]
  set branch [expr {$leaf eq "" ? "NULL" : [[$leaf findITerm A] getNet]}]
  set clock [expr {$leaf eq "" ? "NULL" : [[$leaf findITerm X] getNet]}]
  lappend rows [list $island [island_domain $island] [dict get $free_delays $island] \
    [format %.3f [dict get $hold_delays $island]] [expr {$branch eq "NULL" ? "none" : [$branch getName]}] \
    [against_limit [load_count $branch]] [against_limit [load_count $clock]] [dict get $served $island] \
    [expr {[dict exists $reaches $island] ? [format %.0f [dict get $reaches $island]] : "-"}]]
}
lappend report {*}[table $columns $rows] ""

set endpoints_per_bit 3
set cells_per_endpoint 3.6                  ;# delay cells, release 1.1
set cells_per_flop [expr {round($endpoints_per_bit * $cells_per_endpoint)}]
lappend report "REGISTER NODE NEED"
lappend report "A reg_clk register bit has $endpoints_per_bit hold endpoints (D, read-back bit, scan data); release 1.1 needed about\
  $cells_per_endpoint delay cells an endpoint, so $cells_per_flop delay cells a spare flop."
set rows {}
foreach island $island_names {
  if {[island_domain $island] ne "reg_clk"} continue
  set flops [llength [island_cells $island flop]]
  set delays [dict get $free_delays $island]
  set need [expr {$flops * $cells_per_flop}]
  lappend rows [list $island $flops $need $delays [expr {$delays >= $need ? "covered" : "short by [expr {$need - $delays}]"}]]
}
lappend report {*}[table {{island left} {flops right} {"need cells" right} {"free delay cells" right} {verdict left}} $rows] ""

set summary {}
foreach domain {core_clk reg_clk} {
  set largest ""
  dict for {island reach} $reaches {
    if {[island_domain $island] ne $domain} continue
    if {$largest eq "" || $reach > [dict get $reaches $largest]} { set largest $island }
  }
  lappend summary [expr {$largest eq "" ? "$domain none" : [format "%s %.0f um (%s)" $domain [dict get $reaches $largest] $largest]}]
}
lappend report "Largest reach: [join $summary {, }]"

set handle [open $::env(SPARES_REPORT).part w]
foreach line $report {
  puts $line
  puts $handle $line
}
close $handle
file rename -force $::env(SPARES_REPORT).part $::env(SPARES_REPORT)
