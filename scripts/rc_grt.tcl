proc fail {message} {
  puts stderr "rc_grt: $message"
  exit 1
}

foreach name {GRT_ODB GRT_SDC SLOW_LIBS FAST_LIBS RC_SETS OUT_PREFIX} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(GRT_ODB) $::env(GRT_SDC) $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# FLOW SESSION
# Corners, Liberty, database and constraints as the flow's load step has them.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(GRT_ODB)
read_sdc $::env(GRT_SDC)
if {![grt::have_routes]} { fail "no global routes stored in $::env(GRT_ODB)" }

# ESTIMATE PER RC SET
# RC_SETS holds pairs of a label and a parasitics file. Each set replaces the
# layer and wire values of the one before.
foreach {label rc_file} $::env(RC_SETS) {
  if {![file readable $rc_file]} { fail "cannot read $rc_file" }
  source $rc_file
  estimate_parasitics -global_routing -spef_file $::env(OUT_PREFIX).$label.spef
  puts "RESULT $label worst_slack_max [sta::format_time [sta::worst_slack_cmd max] 4]"
  puts "RESULT $label tns_max [sta::format_time [sta::total_negative_slack_cmd max] 4]"
  report_worst_slack -max -digits 4
  report_tns -max -digits 4
  foreach corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -corner $corner -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts "RESULT $label worst_slack_max_$corner [format %.4f $worst]"
  }
}

# GUIDE LENGTHS OF THE LISTED NETS
# The router reports them in the log (GRT-0237), where rc_fit.py reads them.
if {[info exists ::env(NETS)]} {
  set names {}
  set nets_file [open $::env(NETS)]
  while {[gets $nets_file name] >= 0} {
    if {$name ne "" && [get_nets -quiet $name] ne ""} { lappend names $name }
  }
  close $nets_file
  report_wire_length -net $names -global_route -verbose
}
