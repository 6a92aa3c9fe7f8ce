# Repair and scan buffers join the supplies here, before the tree.
global_connect

# PLACEMENT CHECKS
# The run stops on an unconnected supply pin, a supply net in pieces or an
# unconstrained endpoint.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 931 "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { utl::error FLW 932 "$net is not one connected grid" }
}
if {![check_setup]} {
  utl::error FLW 933 "the constraints leave endpoints unconstrained or clocks undefined"
}
