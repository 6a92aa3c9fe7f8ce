set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc stop_on_failures {} {
  if {$::failures} {
    puts "views_top: $::failures failed"
    exit 1
  }
}
proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

# PORTS
# Each port with the clock that the block times it against.
set input_ports {
  ring0_rx_valid     core_clk
  ring1_rx_data[31]  core_clk
  host_rx_valid      core_clk
  host_tx_ready      core_clk
  reg_in_valid       reg_clk
  reg_in_data[0]     reg_clk
}
set output_ports {
  ring0_rx_ready     core_clk
  ring1_tx_data[31]  core_clk
  host_tx_valid      core_clk
  host_rx_ready      core_clk
  reg_out_valid      reg_clk
  reg_out_data[7]    reg_clk
}
set tolerance 0.050                       ;# ns, view against sign-off

foreach name {VIEWS_DIR VIEWS_OUT VIEWS_STEP} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
stop_on_failures
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
set corner [env_or VIEWS_CORNER slow]
file mkdir $out

set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C.spef}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C.spef}
}
if {![dict exists $corner_files $corner]} { fail "unknown corner $corner"; stop_on_failures }
lassign [dict get $corner_files $corner] cell_lib sram_suffix spef_name

# The flow's and sign-off's libraries and LEFs are the platform's copies.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc need_files {paths} {
  foreach path $paths {
    if {![file exists $path]} { fail "$path is missing" }
  }
  stop_on_failures
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_table {path rows} {
  set handle [open $path.part w]
  foreach row $rows { puts $handle [join $row \t] }
  close $handle
  file rename -force $path.part $path
}

proc point_arrival {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} { return [get_property $point arrival] }
  }
  return ""
}

proc ns {seconds} { sta::time_sta_ui $seconds }

proc thousands {value} {
  regsub -all {\d(?=(\d{3})+\.)} [format %.2f $value] {&,}
}

# The clock's own arrival at a pin, read from the pin's vertex, because data
# paths start further on.
proc clock_arrival {pin min_max} {
  sta::find_timing
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set arrival [ns [[$paths next] arrival]]
    if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
  }
  $paths finish
  return $found
}

# The clock ports' and data ports' drivers, the output load, the derates and
# the periods, as the block's constraints set them.
proc constraint_settings {sdc} {
  set text [read_text $sdc]
  set found [dict create]
  foreach {key pattern} {
    clock_driver {set_driving_cell -lib_cell (\S+) -pin \S+ \$clock_ports}
    input_driver {set_driving_cell -lib_cell (\S+) -pin \S+ \$data_inputs}
    output_load  {set_load (\S+) \[all_outputs\]}
  } {
    if {![regexp -line $pattern $text -> value]} { fail "$sdc: no match for '$pattern'"; continue }
    dict set found $key $value
  }
  dict set found derates [regexp -all -inline -line {^set_timing_derate .*$} $text]
  foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $text] {
    dict set found period $clock $period
  }
  if {![llength [dict get $found derates]]} { fail "$sdc sets no derates" }
  if {![dict exists $found period core_clk] || ![dict exists $found period reg_clk]} { fail "$sdc does not create core_clk and reg_clk" }
  stop_on_failures
  return $found
}

# SIGN-OFF FIGURES
# The block's final netlist with sign-off's extraction and the functional
# constraints, at one corner. An input's setup and hold requirements count at
# its pin against the clock edge at the block's clock pin, as the timing
# model's checks do, and an output's clock-to-output runs from that edge to
# its pin. The ports' driving cells lie outside the block, but OpenSTA puts
# a driving cell's delay on the wire from the port to its loads, together
# with the wire's own delay, which belongs to the block. Each driving cell's
# delay is therefore the wire's delay less the same delay with the driving
# cell replaced by the transition it makes, as flow/views.tcl does. The
# driving cells are then set again and the wire delays checked.
proc extreme {min_max values} {
  if {![llength $values]} { return "" }
  tcl::mathfunc::$min_max {*}$values
}

proc arrivals {pin edge min_max} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $min_max]
  while {[$paths has_next]} { lappend found [ns [[$paths next] arrival]] }
  $paths finish
  return $found
}

# A clock port with two loads counts from the earlier load for min and from
# the later one for max.
proc wire_delay {port edge min_max} {
  sta::find_timing
  set pin [sta::get_port_pin $port]
  set at_loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {$load ne $pin && [$load is_load]} { lappend at_loads {*}[arrivals $load $edge $min_max] }
  }
  $connected finish
  set at_port [extreme $min_max [arrivals $pin $edge $min_max]]
  if {$at_port eq "" || ![llength $at_loads]} { fail "[get_full_name $port] has no $edge arrival"; stop_on_failures }
  expr {[extreme $min_max $at_loads] - $at_port}
}

proc measure_drivers {drivers} {
  set ::drive_delays [dict create]
  set keys {min rise max rise min fall max fall}
  dict for {driver ports} $drivers {
    foreach port $ports {
      foreach {min_max edge} $keys { set driven($port,$edge,$min_max) [wire_delay $port $edge $min_max] }
    }
  }
  dict for {driver ports} $drivers {
    foreach port $ports {
      set slews [lmap {min_max edge} $keys { get_property $port slew_${min_max}_$edge }]
      sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
      foreach {min_max edge} $keys slew $slews { set_input_transition -$edge -$min_max $slew $port }
    }
  }
  dict for {driver ports} $drivers {
    foreach port $ports {
      foreach {min_max edge} $keys {
        dict set ::drive_delays [get_full_name $port] $edge $min_max [expr {$driven($port,$edge,$min_max) - [wire_delay $port $edge $min_max]}]
      }
    }
  }
  dict for {driver ports} $drivers {
    set_driving_cell -lib_cell $driver -pin X $ports
    foreach port $ports {
      foreach {min_max edge} $keys {
        if {abs([wire_delay $port $edge $min_max] - $driven($port,$edge,$min_max)) > 1e-4} { fail "[get_full_name $port]: the driving cell was not set again" }
      }
    }
  }
  stop_on_failures
}

proc drive_delay {port edge min_max} { dict get $::drive_delays $port $edge $min_max }

# The data path's first point is the port, whose tag names the edge.
proc start_edge {path_end port} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $port && [regexp {^\S+ \S+ ([v^])(min|max)} [$point tag] -> mark]} {
      return [expr {$mark eq "^" ? "rise" : "fall"}]
    }
  }
  return ""
}

proc block_figures {input_ports output_ports corner} {
  set figures [dict create]
  foreach {port clock} $input_ports {
    foreach {min_max figure capture} {max setup min min hold max} {
      set at_pin [drive_delay $clock rise $capture]
      set worst ""
      foreach end [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 100000 -endpoint_path_count 2] {
        if {![$end is_check] || [sta::get_name [$end target_clk]] ne $clock} continue
        set points [get_property $end points]
        set edge [start_edge $end $port]
        if {$edge eq ""} { fail "$port: no start edge on its path"; continue }
        set data [expr {[get_property [lindex $points end] arrival] - [point_arrival $end $port] - [drive_delay $port $edge $min_max]}]
        set latency [expr {[ns [$end target_clk_delay]] - $at_pin}]
        set margin [ns [$end margin]]
        set need [expr {$figure eq "setup" ? $data + $margin - $latency : $latency - $data + $margin}]
        if {$worst eq "" || $need > $worst} { set worst $need }
      }
      if {$worst eq ""} { fail "$port reaches no $clock register at the $corner corner"; continue }
      dict set figures $port $figure $worst
    }
  }
  foreach {port clock} $output_ports {
    foreach {min_max figure} {max latest min earliest} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $min_max] 0]
      if {$end eq "" || [sta::get_name [get_property $end startpoint_clock]] ne $clock} {
        fail "no $clock path ends at $port at the $corner corner"
        continue
      }
      set delay [point_arrival $end $port]
      if {$delay eq "" || $delay <= 0 || $delay >= [ns [[$end target_clk] period]]} {
        fail "$port: clock-to-output '$delay' is not within one period"
        continue
      }
      dict set figures $port $figure [expr {$delay - [drive_delay $clock rise $min_max]}]
    }
  }
  return $figures
}

if {$step eq "reference"} {
  set project [file dirname [file dirname [file normalize [info script]]]]
  set macros {}
  regexp {"macros":\s*\[([^\]]*)\]} [read_text $project/design.json] -> macro_list
  foreach macro [split $macro_list ,] { lappend macros [string trim $macro " \"\n"] }
  set netlist $views/6_final.v
  set spef $views/$spef_name
  set sdc $views/func.sdc
  need_files [list $netlist $spef $sdc]

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/$cell_lib.lib
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
    read_liberty $sram_dir/lib/${macro}_$sram_suffix.lib
  }
  read_verilog $netlist
  link_design ovar_dlr
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $sdc
  set settings [constraint_settings $sdc]
  set drivers [dict create [dict get $settings clock_driver] [get_ports {core_clk reg_clk}]]
  dict lappend drivers [dict get $settings input_driver] {*}[get_ports [dict keys $input_ports]]
  measure_drivers $drivers
  set signoff [block_figures $input_ports $output_ports $corner]
  stop_on_failures

  # OCV TERM OF THE INPUT CHECKS
  # write_timing_model sets every derate aside while it writes the model, so
  # the view's setup and hold values are nominal. The top derates the view's
  # delay arcs, but a check value is a constant that no cell or net derate
  # touches. The block's derates on its own input data paths and on the
  # capture clock are therefore missing from the view, and the chip top must
  # add them. Each input's term is the sign-off figure less the same figure
  # without derates.
  unset_timing_derate
  measure_drivers $drivers
  set nominal [block_figures $input_ports {} $corner]
  stop_on_failures

  set rows {}
  foreach {port clock} $input_ports {
    foreach figure {setup hold} {
      set value [dict get $signoff $port $figure]
      set ocv [expr {$value - [dict get $nominal $port $figure]}]
      lappend rows [list $port $figure [format %.4f $value]] [list $port ${figure}_ocv [format %.4f $ocv]]
    }
  }
  foreach {port clock} $output_ports {
    foreach figure {latest earliest} { lappend rows [list $port $figure [format %.4f [dict get $signoff $port $figure]]] }
  }
  write_table $out/reference_$corner.tsv $rows
  puts "views_top: sign-off figures at the $corner corner written"
  exit 0
}

# TOP WITH THE TIMING VIEW
# A flop on each side of every listed port, the same clock at both flops and
# the block's clock pin. Inputs pass the driver and outputs see the load that
# the block's constraints assume.
if {$step eq "view"} {
  set lef $views/ovar_dlr.lef
  set liberty $views/ovar_dlr_$corner.lib
  set sdc $views/func.sdc
  need_files [list $lef $liberty $sdc]
  set settings [constraint_settings $sdc]

  set widths [dict create]
  foreach {-> name index} [regexp -all -inline -line {^\s*PIN (\w+)\[(\d+)\]} [read_text $lef]] {
    if {![dict exists $widths $name] || $index >= [dict get $widths $name]} { dict set widths $name [expr {$index + 1}] }
  }

  set wires {}
  set cells {}
  set connections [list ".core_clk(core_clk)" ".reg_clk(reg_clk)" ".scan_mode(1'b0)" ".scan_en(1'b0)"]
  set buses [dict create]
  set index 0
  foreach {port clock} [concat $input_ports $output_ports] {
    set net [string map {[ _ ] {}} $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> name bit]} {
      if {![dict exists $widths $name]} { fail "$lef has no bus $name"; continue }
      dict set buses $name 1
      set pin "${name}_bus\[$bit\]"
    } else {
      set pin $net
      lappend wires $net
      lappend connections ".$port\($net\)"
    }
    if {$port in $input_ports} {
      lappend wires ${net}_launch
      lappend cells "sg13g2_dfrbp_1 launch_$net (.CLK($clock), .D(data_in\[$index\]), .RESET_B(1'b1), .Q(${net}_launch));"
      lappend cells "[dict get $settings input_driver] drive_$net (.A(${net}_launch), .X($pin));"
    } else {
      lappend cells "sg13g2_dfrbp_1 capture_$net (.CLK($clock), .D($pin), .RESET_B(1'b1), .Q(data_out\[$index\]));"
    }
    incr index
  }
  stop_on_failures
  set handle [open $out/views_top.v w]
  puts $handle "// Generated by scripts/views_top.tcl (make views-top-VARIANT) from $lef; do not edit."
  puts $handle "module views_top (core_clk, reg_clk, data_in, data_out);"
  puts $handle "  input core_clk;\n  input reg_clk;\n  input \[[expr {$index - 1}]:0\] data_in;\n  output \[[expr {$index - 1}]:0\] data_out;"
  foreach wire $wires { puts $handle "  wire $wire;" }
  foreach name [dict keys $buses] {
    puts $handle "  wire \[[expr {[dict get $widths $name] - 1}]:0\] ${name}_bus;"
    lappend connections ".$name\(${name}_bus\)"
  }
  foreach cell $cells { puts $handle "  $cell" }
  puts $handle "  ovar_dlr u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $lef
  read_liberty $platform/lib/$cell_lib.lib
  read_liberty $liberty
  read_verilog $out/views_top.v
  link_design views_top

  # The top carries the block's own 5% derates, which also scale the view's
  # delay arcs, though not its setup and hold values.
  dict for {clock period} [dict get $settings period] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell [dict get $settings clock_driver] -pin X [get_ports {core_clk reg_clk}]
  foreach line [dict get $settings derates] { eval $line }
  set pin_load [get_property [lindex [get_lib_pins */sg13g2_dfrbp_1/D] 0] capacitance]
  set wire_load [expr {[dict get $settings output_load] - $pin_load}]
  foreach {port clock} $output_ports {
    set_load $wire_load [get_nets -of_objects [get_pins u_block/$port]]
  }

  set rows {}
  foreach {port clock} $input_ports {
    foreach {min_max figure} {max setup min hold} {
      set worst ""
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to [get_pins u_block/$port] -path_delay $min_max] 0]
        if {$end eq "" || ![$end is_check]} continue
        set margin [ns [$end margin]]
        if {$worst eq "" || $margin > $worst} { set worst $margin }
      }
      if {$worst eq ""} { fail "the view has no $figure check at $port"; continue }
      lappend rows [list $port $figure [format %.4f $worst]]
    }
  }
  foreach {port clock} $output_ports {
    foreach {min_max figure} {max latest min earliest} {
      set end [lindex [find_timing_paths -through [get_pins u_block/$port] -path_delay $min_max] 0]
      set at_pin [expr {$end eq "" ? "" : [point_arrival $end u_block/$port]}]
      set at_clock [clock_arrival [get_pins u_block/$clock] $min_max]
      if {$at_pin eq "" || $at_clock eq ""} { fail "the view has no path from $clock to $port"; continue }
      lappend rows [list $port $figure [format %.4f [expr {$at_pin - $at_clock}]]]
    }
  }
  stop_on_failures
  write_table $out/view_$corner.tsv $rows
  puts "views_top: [file tail $liberty] timed at the $corner corner"
  exit 0
}

# COMPARISON
# Setup with the slow view at the slow corner, hold with the fast view at the
# fast corner. The fast view must also carry the shorter clock-to-output. An
# input's view figure is compared with its sign-off figure less the OCV term
# of the sign-off step, which the view cannot carry and the chip top must add.
proc read_figures {path} {
  set figures [dict create]
  if {![file exists $path]} { fail "$path is missing"; return $figures }
  foreach line [split [string trim [read_text $path]] \n] {
    lassign [split $line \t] port figure value
    dict set figures $port $figure $value
  }
  return $figures
}

proc figure {figures port name} {
  expr {[dict exists $figures $port $name] ? [dict get $figures $port $name] : ""}
}

if {$step eq "compare"} {
  set reference_dir [env_or VIEWS_REFERENCE $out]
  foreach corner {slow fast} {
    set signoff($corner) [read_figures $reference_dir/reference_$corner.tsv]
    set view($corner) [read_figures $out/view_$corner.tsv]
  }
  stop_on_failures

  set checks {}
  foreach {port clock} $input_ports { lappend checks [list $port setup slow] [list $port hold fast] }
  foreach {port clock} $output_ports { lappend checks [list $port latest slow] [list $port earliest fast] }
  set labels {setup "input setup" hold "input hold" latest "clock-to-output, latest" earliest "clock-to-output, earliest"}

  set row "%-18s %-26s %-6s %9s %9s %9s %10s"
  puts [format $row port figure corner view sign-off "OCV term" difference]
  set largest [dict create setup 0.0 hold 0.0]
  foreach check $checks {
    lassign $check port name corner
    set label [dict get $labels $name]
    set from_view [figure $view($corner) $port $name]
    set from_signoff [figure $signoff($corner) $port $name]
    set ocv [expr {$name in {setup hold} ? [figure $signoff($corner) $port ${name}_ocv] : 0.0}]
    if {$from_view eq "" || $from_signoff eq "" || $ocv eq ""} {
      puts [format $row $port $label $corner - - - -]
      fail "$port: no $label figure at the $corner corner"
      continue
    }
    if {$ocv < 0} { fail "$port: the OCV term of its $label at the $corner corner is negative ($ocv ns)" }
    if {$name in {setup hold} && $ocv > [dict get $largest $name]} { dict set largest $name $ocv }
    set difference [expr {$from_view - ($from_signoff - $ocv)}]
    puts [format "%-18s %-26s %-6s %9.3f %9.3f %9.3f %+10.3f" $port $label $corner $from_view $from_signoff $ocv $difference]
    if {abs($difference) > $tolerance} {
      lappend misses "$port $label at the $corner corner: view [format %.3f $from_view] ns, sign-off [format %.3f $from_signoff] ns, OCV term [format %.3f $ocv] ns, [format %+.3f $difference] ns apart"
    }
  }
  puts ""
  puts [format "largest OCV term for the chip top to add: setup %.3f ns (slow), hold %.3f ns (fast)" [dict get $largest setup] [dict get $largest hold]]

  puts ""
  puts [format "%-18s %14s %14s" port "slow view" "fast view"]
  foreach {port clock} $output_ports {
    set slow [figure $view(slow) $port latest]
    set fast [figure $view(fast) $port latest]
    if {$slow eq "" || $fast eq ""} { fail "$port: no latest clock-to-output in both views"; continue }
    puts [format "%-18s %14.3f %14.3f" $port $slow $fast]
    if {$fast >= $slow} {
      lappend misses "$port: the fast view's clock-to-output [format %.3f $fast] ns is not below the slow view's [format %.3f $slow] ns"
    }
  }

  puts ""
  if {[info exists misses]} {
    foreach message $misses { fail $message }
  }
  stop_on_failures
  puts "views_top: passed"
  exit 0
}

# SUPPLY GRID OF THE TOP
# The block is placed from its LEF in a top of its own, and the top's
# TopMetal2 grid reaches the block's TopMetal1 supply straps through a macro
# grid that only connects, as a chip top would join it. Every strap must get
# a TopVia2 of its own net, and no via may land on the other net.
proc cut_rects {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  if {$via eq "NULL"} { return {} }
  lassign [$sbox getViaXY] x y
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "TopVia2"} {
      lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# A strap is named by its x in the block's LEF.
proc strap_name {strap origin_x} {
  lassign $strap net rect
  format "%s strap at x = %s um" $net [um [expr {[lindex $rect 0] - $origin_x}]]
}

if {$step eq "supply"} {
  set lef $views/ovar_dlr.lef
  need_files [list $lef]
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $lef
  set handle [open $out/supply_top.v w]
  puts $handle "// Generated by scripts/views_top.tcl (make views-top-VARIANT) from $lef; do not edit."
  puts $handle "module supply_top ();\n  ovar_dlr u_block ();\nendmodule"
  close $handle
  # The top has no timing and no cells in its rows.
  suppress_message ORD 2011
  suppress_message IFP 28
  read_verilog $out/supply_top.v
  link_design supply_top
  set block [ord::get_db_block]
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set instance [$block findInst u_block]
  set master [$instance getMaster]

  # FLOORPLAN
  # The top's grid runs 60 um past the block on every side.
  set margin 60.0
  set width [expr {[$master getWidth] / double($::dbu)}]
  set height [expr {[$master getHeight] / double($::dbu)}]
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
  initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 20 20 [expr {$die_width - 20}] [expr {$die_height - 20}]]
  place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM

  # SUPPLY STRAPS OF THE BLOCK
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  lassign [$instance getOrigin] origin_x origin_y
  set straps {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set iterm [$instance findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "supply pin [$mterm getName] joins no net"; continue }
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend straps [list [$net getName] [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]]
        incr count
      }
    }
    if {!$count} { fail "supply pin [$mterm getName] has no TopMetal1 shape" }
  }
  set nets [lsort -unique [lmap strap $straps { lindex $strap 0 }]]
  if {![llength $straps]} {
    fail "$lef has no supply pin on TopMetal1"
  } elseif {$nets ne {VDD VSS}} {
    fail "the LEF's TopMetal1 supply straps are on $nets, not on VDD and VSS"
  }
  stop_on_failures

  # TOPMETAL2 GRID
  # Stripes of 10 um at 40 um spacing keep clear of TM2.bR (5 um between
  # lines over 5 um wide that run side by side for over 50 um).
  lassign [env_or VIEWS_STRIPES {10.0 40.0 100.0 30.0}] stripe_width stripe_spacing stripe_pitch stripe_offset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name top -voltage_domains CORE
  add_pdn_stripe -grid top -layer TopMetal2 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch -offset $stripe_offset
  define_pdn_grid -name block -macro -instances u_block
  add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
  if {[catch pdngen message]} { fail "pdngen stopped: $message"; stop_on_failures }
  puts "views_top: TopMetal2 stripes $stripe_width um wide, $stripe_spacing um apart, pitch $stripe_pitch um, over a block of $width x $height um"

  # VIAS ON THE STRAPS
  set lines {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias($net_name) 0
    set cuts($net_name) 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {![$sbox isVia]} {
          if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
            lappend lines [list $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
          }
          continue
        }
        set rects [cut_rects $sbox]
        if {![llength $rects]} continue
        incr vias($net_name)
        incr cuts($net_name) [llength $rects]
        set landed 0
        foreach rect $rects {
          for {set index 0} {$index < [llength $straps]} {incr index} {
            lassign [lindex $straps $index] strap_net strap
            if {![overlaps $rect $strap]} continue
            set landed 1
            if {$strap_net ne $net_name} {
              lappend other($index) $sbox
            } elseif {![inside $rect $strap]} {
              lappend partly($index) $sbox
            } else {
              lappend reached($index) $sbox
            }
          }
        }
        if {!$landed} { incr stray($net_name) }
      }
    }
  }

  foreach net_name {VDD VSS} {
    set count 0
    set hit 0
    set fewest ""
    foreach index [lsearch -all -index 0 $straps $net_name] {
      incr count
      set strap [lindex $straps $index]
      lassign [lindex $strap 1] x1 y1 x2 y2
      if {[info exists other($index)]} {
        set nets [lsort -unique [lmap sbox $other($index) { [[$sbox getSWire] getNet] getName }]]
        fail "[strap_name $strap $origin_x] is reached by [llength [lsort -unique $other($index)]] TopVia2 of $nets"
      }
      if {[info exists partly($index)]} {
        fail "[strap_name $strap $origin_x] has [llength [lsort -unique $partly($index)]] TopVia2 whose cuts lie partly off it"
      }
      if {![info exists reached($index)]} {
        fail "[strap_name $strap $origin_x], y = [um [expr {$y1 - $origin_y}]] to [um [expr {$y2 - $origin_y}]] um, is reached by no TopVia2"
        continue
      }
      incr hit
      set on_strap [llength [lsort -unique $reached($index)]]
      if {$fewest eq "" || $on_strap < $fewest} { set fewest $on_strap }
    }
    puts [format "%s: %d straps, %d reached, %d missed, %d TopVia2 vias of %d cuts, fewest vias on a reached strap %s" \
      $net_name $count $hit [expr {$count - $hit}] $vias($net_name) $cuts($net_name) [expr {$fewest eq "" ? "-" : $fewest}]]
    if {!$vias($net_name)} { fail "pdngen made no TopVia2 on $net_name" }
    if {[info exists stray($net_name)]} { fail "$stray($net_name) TopVia2 of $net_name land on no strap of the block" }
  }

  # TM2.bR ON THE GRID
  # Lines are compared in pairs, and touching lines of one net form one shape.
  set wide_pairs 0
  set closest ""
  set line_count [llength $lines]
  for {set i 0} {$i < $line_count} {incr i} {
    lassign [lindex $lines $i] net_a a
    lassign $a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $line_count} {incr j} {
      lassign [lindex $lines $j] net_b b
      lassign $b bx1 by1 bx2 by2
      set wide [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1)) > 5.0 * $::dbu}]
      set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if {$run_x >= 0 && $run_y >= 0} {
        if {$net_a ne $net_b} { fail "TopMetal2 lines of $net_a and $net_b touch at ([um $ax1], [um $ay1])" }
        continue
      }
      foreach {run gap} [list $run_x [expr {-$run_y}] $run_y [expr {-$run_x}]] {
        if {!$wide || $run <= 50.0 * $::dbu || $gap <= 0} continue
        incr wide_pairs
        if {$closest eq "" || $gap < $closest} { set closest $gap }
        if {$gap < 5.0 * $::dbu} {
          fail "TM2.bR: TopMetal2 lines at ([um $ax1], [um $ay1]) and ([um $bx1], [um $by1]) are [um $gap] um apart over [um $run] um"
        }
      }
    }
  }
  if {!$line_count} { fail "pdngen drew no TopMetal2 line" }
  foreach net_name {VDD VSS} {
    set own [lsearch -all -inline -index 0 $lines $net_name]
    set lowest [expr {[llength $own] ? "from y = [um [tcl::mathfunc::min {*}[lmap line $own { lindex $line 1 1 }]]] um" : "none"}]
    puts "views_top: [llength $own] TopMetal2 lines on $net_name, $lowest"
  }
  puts "views_top: $wide_pairs pairs of TopMetal2 lines over 5 um wide side by side for over 50 um, closest [expr {$closest eq "" ? "-" : "[um $closest] um"}] apart (5 um needed)"

  stop_on_failures
  puts "views_top: every supply strap is reached by its own net"
  exit 0
}

# PIN TABLE
# Signal pins of the LEF by edge, each at the centre of its shape along the
# edge, in um from the die's lower left corner.
if {$step eq "pins"} {
  set lef $views/ovar_dlr.lef
  need_files [list $lef]
  foreach name {VIEWS_PINS VIEWS_TARGET VIEWS_VARIANT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  stop_on_failures
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $lef
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster ovar_dlr]
    if {$found ne "NULL"} { set master $found }
  }
  if {$master eq ""} { fail "$lef holds no macro ovar_dlr"; stop_on_failures }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]

  set rows {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] ([llength $boxes] straps on [[[lindex $boxes 0] getTechLayer] getName])"
      continue
    }
    if {[llength $boxes] != 1} { fail "[$mterm getName] has [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= 0} {
      set edge west; set order 0; set along $y
    } elseif {[$box yMax] >= $height} {
      set edge north; set order 1; set along $x
    } elseif {[$box xMax] >= $width} {
      set edge east; set order 2; set along $y
    } elseif {[$box yMin] <= 0} {
      set edge south; set order 3; set along $x
    } else {
      fail "[$mterm getName] lies inside the die"
      continue
    }
    lappend rows [list $order $along [$mterm getName] $edge [[$box getTechLayer] getName]]
  }
  stop_on_failures

  set rows [lsort -real -index 1 $rows]
  set rows [lsort -integer -index 0 $rows]
  set name_width [tcl::mathfunc::max {*}[lmap row $rows { expr {[string length [lindex $row 2]] + 4} }]]
  set rule "[string repeat = $name_width]  [string repeat = 6]  [string repeat = 9]  [string repeat = 12]"
  set title "Ovar-DLR pins, $::env(VIEWS_VARIANT) outline"
  set handle [open $::env(VIEWS_PINS).part w]
  puts $handle $title
  puts $handle [string repeat = [string length $title]]
  puts $handle ""
  set die "[thousands [expr {$width / double($dbu)}]] x [thousands [expr {$height / double($dbu)}]] um"
  puts $handle "This file is generated by ``make $::env(VIEWS_TARGET)`` from the LEF of the hand-off"
  puts $handle "views, whose die is $die. A position is the centre of the pin shape"
  puts $handle "along its edge, in um from the die's lower left corner. North pins lie on"
  puts $handle "the die's top edge and south pins on its bottom edge. The supply pins are"
  puts $handle "[join $supplies { and }]."
  puts $handle ""
  puts $handle $rule
  puts $handle [format "%-${name_width}s  %-6s  %-9s  %12s" pin edge layer position]
  puts $handle $rule
  foreach row $rows {
    lassign $row order along name edge layer
    puts $handle [format "%-${name_width}s  %-6s  %-9s  %12.3f" "``$name``" $edge $layer $along]
  }
  puts $handle $rule
  close $handle
  file rename -force $::env(VIEWS_PINS).part $::env(VIEWS_PINS)
  puts "views_top: [llength $rows] pins written to $::env(VIEWS_PINS)"
  exit 0
}

fail "unknown step $step"
stop_on_failures
