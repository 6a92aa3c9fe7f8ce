# LONG NETS
# On a routed block repair_design reads no parasitics (EST-0027) and misses the
# nets that extraction puts over the slew or capacitance limit, so each such
# net gets a buffer at its driver pin, which then drives the long wire in
# place of the driver.
proc violating_nets {} {
  set block [ord::get_db_block]
  set report [file join $::env(REPORTS_DIR) 5_4_eco_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [lindex [split [string trim $line]] 0]
    set slash [string last / $pin]
    if {$slash < 0} continue
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { utl::error FLW 985 "no instance $name for the violation at $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  close $file
  return [dict values $nets]
}

# A buffer at an instance pin, placed on the pin. At a driver it takes over
# the net and the driver feeds it; at a load it feeds that pin alone.
proc pin_buffer {iterm prefix index} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set feed [odb::dbNet_create $block "${prefix}_${::env(ECO_ROUND)}_$index"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_LONG_BUFFER)] \
    "${prefix}_buffer_${::env(ECO_ROUND)}_$index"]
  $iterm disconnect
  $iterm connect $feed
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
  }
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

proc driver_buffer {net index} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  pin_buffer $driver eco_long $index
  return 1
}

set long_nets 0
foreach net [violating_nets] { incr long_nets [driver_buffer $net $long_nets] }
utl::info FLW 986 "$long_nets long nets buffered at their drivers"

# SRAM PINS
# The violator report leaves out misses within OpenSTA's rounding (64.61 fF
# against 64 fF at an SRAM output in r10), so SRAM outputs above 95% of their
# capacitance limit get a buffer at the output, and SRAM inputs above 95% of
# their slew limit one at the input that drives that pin alone.
set sram_cap_limit [expr {0.95 * 0.064}]
set sram_slew_limit [expr {0.95 * 0.5952}]

proc sram_pin {inst iterm} {
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {![llength $pin]} { utl::error FLW 987 "no timing pin for $name" }
  return $pin
}

proc net_capacitance {pin} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    utl::error FLW 989 "no capacitance for the net of [get_full_name $pin]"
  }
  return [expr {$high eq "" ? $low : $high}]
}

set sram_outputs 0
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm isOutputSignal]} {
      if {[net_capacitance [sram_pin $inst $iterm]] > $sram_cap_limit} {
        incr long_nets [driver_buffer $net $long_nets]
        incr sram_outputs
      }
    } elseif {[$iterm isInputSignal] && [llength [$net getITerms]] > 1} {
      if {[get_property [sram_pin $inst $iterm] slew_max] > $sram_slew_limit} {
        pin_buffer $iterm eco_sram $sram_inputs
        incr sram_inputs
      }
    }
  }
}
utl::info FLW 988 "$sram_outputs SRAM outputs and $sram_inputs SRAM inputs buffered at the SRAM"

# WEAK DRIVERS
# One- and two-drive gates on long nets pass the slew limit but are slow on
# them (a buf_1 on 229 fF took 1.2 ns in r11). The driver of every net above
# 120 fF in sign-off's extraction takes its drive 4 variant, or drive 2, in
# place, so the net keeps its extraction while the repair below sees the gain.
# Clock tree cells are fixed or firm and keep their size.
set scene [sta::find_scene slow]
set sized 0
foreach net [routed_signal_nets] {
  set timing_net [sta::find_net [$net getName]]
  if {$timing_net eq "NULL" || $timing_net eq ""} continue
  if {[$timing_net capacitance $scene max] < 120e-15} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![regexp {^(sg13g2_.+)_([12])$} [[$inst getMaster] getName] -> family drive]} continue
  foreach stronger {4 2} {
    set candidate [[ord::get_db] findMaster ${family}_$stronger]
    if {$stronger > $drive && $candidate ne "NULL"} {
      $inst swapMaster $candidate
      incr sized
      break
    }
  }
}
utl::info FLW 991 "$sized drivers of nets above 120 fF sized up"

# REPAIR
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
