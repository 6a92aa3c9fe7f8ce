proc fail {message} {
  puts stderr "rc_paths: $message"
  exit 1
}

foreach name {LAYOUT_ODB SPEF SDC LIBS ENDPOINTS OUT_PREFIX} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(LAYOUT_ODB) $::env(SPEF) $::env(SDC) $::env(LIBS) $::env(ENDPOINTS)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# SIGN-OFF TIMING VIEW
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# NETS ALONG THE WORST PATHS
# One path to each listed endpoint, in the listed order, with the net of
# every stage.
set report $::env(OUT_PREFIX).paths.rpt
file delete $report
set endpoints [open $::env(ENDPOINTS)]
while {[gets $endpoints pin] >= 0} {
  if {$pin eq ""} continue
  report_checks -path_delay max -to [get_pins $pin] -fields {net cap fanout} -digits 4 -format full >> $report
}
close $endpoints
