proc fail {message} {
  puts stderr "gap_paths: $message"
  exit 1
}

foreach name {VIEW LAYOUT_ODB ENDPOINTS OUT_PREFIX} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list $::env(LAYOUT_ODB) $::env(ENDPOINTS)] {
  if {![file readable $file]} { fail "cannot read $file" }
}
set view $::env(VIEW)
if {$view ni {flow signoff}} { fail "VIEW must be flow or signoff, not $view" }

# CONSTRAINTS
# FLOW_SDC is a constraint file written by the flow. Without it the functional
# constraints are sourced from the repository root the way sign-off does it,
# after the mean-arrival procedures have been told that the tree is built.
proc constrain {} {
  if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
    return
  }
  if {![info exists ::env(REPO)]} { fail "REPO is not set" }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(REPO)
  source constraints/func.sdc
  cd $here
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
}

# FLOW VIEW
# Corners, Liberty, layer values and global-route estimate as the flow's
# global route step has them.
if {$view eq "flow"} {
  foreach name {SLOW_LIBS FAST_LIBS RC_FILE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
  read_db $::env(LAYOUT_ODB)
  source $::env(RC_FILE)
  constrain
  # With SPEF set, an extraction of the routed layout stands in for the
  # estimate, so that the rest of the difference is constraints and netlist.
  if {[info exists ::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
  } else {
    if {![grt::have_routes]} { fail "no global routes stored in $::env(LAYOUT_ODB)" }
    estimate_parasitics -global_routing -spef_file $::env(OUT_PREFIX).spef
  }
  set corner_args {-scenes slow}
  set net_args {-scene slow}
}

# SIGN-OFF VIEW
# Sign-off reads its extraction before and after the constraints, because
# the mean-arrival procedures time the design while the SDC is read.
if {$view eq "signoff"} {
  foreach name {LIBS SPEF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  if {![file readable $::env(SPEF)]} { fail "cannot read $::env(SPEF)" }
  foreach lib $::env(LIBS) { read_liberty $lib }
  read_db $::env(LAYOUT_ODB)
  read_spef $::env(SPEF)
  constrain
  read_spef $::env(SPEF)
  set corner_args {}
  set net_args {}
}

# WORST SLACK
puts "RESULT $view worst_slack_max [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
report_worst_slack -max -digits 4
report_tns -max -digits 4

# PATHS TO THE LISTED ENDPOINTS
# Each line of ENDPOINTS holds an endpoint pin and the startpoint pin that
# sign-off found for it. The worst path to the endpoint gives its slack in this
# view, and the path from sign-off's startpoint gives the stages to compare.
set report $::env(OUT_PREFIX).paths.rpt
set table [open $::env(OUT_PREFIX).slack.tsv w]
file delete $report
file delete $::env(OUT_PREFIX).worst.rpt
set endpoints [open $::env(ENDPOINTS)]
while {[gets $endpoints line] >= 0} {
  lassign $line end start
  if {$end eq ""} continue
  set end_pin [get_pins -quiet $end]
  if {[string first / $start] < 0} {
    set start_pin [get_ports -quiet $start]
  } else {
    set start_pin [get_cells -quiet [string range $start 0 [string last / $start]-1]]
  }
  if {$end_pin eq "" || $start_pin eq ""} {
    puts $table "$end\t$start\tmissing\t\t"
    continue
  }
  set slack [get_property [lindex [find_timing_paths -path_delay max -to $end_pin {*}$corner_args] 0] slack]
  set same [get_property [lindex [find_timing_paths -path_delay max -from $start_pin -to $end_pin {*}$corner_args] 0] slack]
  puts $table "$end\t$start\t[format %.4f $slack]\t[format %.4f $same]"
  set stream [open $report a]
  puts $stream "@@ $end"
  close $stream
  report_checks -path_delay max -to $end_pin {*}$corner_args -format short >> $::env(OUT_PREFIX).worst.rpt
  report_checks -path_delay max -from $start_pin -to $end_pin {*}$corner_args \
    -fields {net cap slew input_pins} -format full_clock_expanded -digits 4 >> $report
}
close $endpoints
close $table

# SIGN-OFF'S PATHS PIN BY PIN
# THROUGH_TCL holds report_checks commands written by gap_compare.py that
# follow each of sign-off's paths, so that both views time the same stages.
if {[info exists ::env(THROUGH_TCL)]} {
  set through_report $::env(OUT_PREFIX).through.rpt
  file delete $through_report
  source $::env(THROUGH_TCL)
}

# NETS OF THE PATHS
# Load of every net on the paths.
set net_report $::env(OUT_PREFIX).nets.rpt
file delete $net_report
set nets {}
set files [list $report]
if {[info exists through_report]} { lappend files $through_report }
foreach file $files {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} { dict set nets $name 1 }
  }
  close $stream
}
foreach name [dict keys $nets] { report_net {*}$net_args -digits 4 $name >> $net_report }

# Routed length in the sign-off view, guide length in the flow view.
set kind [expr {$view eq "flow" ? "-global_route" : "-detailed_route"}]
report_wire_length -net [get_nets [dict keys $nets]] $kind -verbose -file $::env(OUT_PREFIX).lengths.csv
puts "gap_paths: wrote $::env(OUT_PREFIX).paths.rpt, .slack.tsv, .nets.rpt and .lengths.csv"
