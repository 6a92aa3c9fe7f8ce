# The flow's layer adjustments, read again for global routing
source $::env(FLOW_DIR)/fastroute.tcl

# NARROW CHANNELS
# At 55% the narrow outline's west column channels overflowed at their mouths
# on Metal3 and Metal5 (71 gcells, run r11), so global routing keeps more of
# those layers there. Placement still sees the common values.
if {$::env(FLOW_VARIANT) eq "narrow"} {
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal5 0.1
}

# REPAIR MARGINS
# Routed nets extract longer than their global routes: in r09, 43 slew and 9
# capacitance misses at sign-off on nets that this repair had passed. Slew and
# capacitance are repaired here with a fifth in hand.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
