proc fail {message} {
  puts stderr "rc_lengths: $message"
  exit 1
}

foreach name {LAYOUT_ODB OUT_PREFIX} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(LAYOUT_ODB)]} { fail "cannot read $::env(LAYOUT_ODB)" }

# ROUTED LAYOUT
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_def $::env(OUT_PREFIX).def

# PIN SPREAD PER NET
# Half-perimeter of the pin centres, with the signal type that the clock fit
# needs. Power and ground nets are left out.
set out [open $::env(OUT_PREFIX).hpwl.tsv w]
puts $out "net\ttype\tpins\thpwl_um"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  }
  puts $out "[$net getName]\t$type\t[llength $xs]\t[format %.3f $hpwl]"
}
close $out

# EXTRACTION
# Optional. The cut resistances and the kit's pattern rules are those of
# sign-off's extraction, so a layout whose sign-off SPEF was replaced can be
# extracted again the same way. The SPEF is written at nominal (C_UNIT 1 PF).
if {[info exists ::env(EXTRACT_RULES)]} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(OUT_PREFIX).spef
}
puts "rc_lengths: wrote $::env(OUT_PREFIX).def and $::env(OUT_PREFIX).hpwl.tsv"
