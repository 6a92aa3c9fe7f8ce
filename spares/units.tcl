# Units that must hold an island, by register name. A queue's unit is its
# capture and launch registers in the channel of its SRAM pair.
set units {
  u_regs.u_core   "register node, core side"
  u_filter.u_cam  "CAM"
  u_filter        "filter"
  u_dlr.u_beacon0 "beacon builder 0"
  u_dlr.u_beacon1 "beacon builder 1"
  u_dlr           "DLR engine"
  u_fwd           "forwarding engine"
  u_ring0_queue   "ring port 0 queue"
  u_ring1_queue   "ring port 1 queue"
  u_host_queue    "host queue"
  u_producer      "producer"
  u_obuf          "output banks"
  u_ibuf          "input banks"
}

proc unit_of {name} {
  foreach {prefix label} $::units {
    if {[string match $prefix.* $name]} { return $prefix }
  }
  if {[regexp {^([a-z0-9_]+)\.} $name -> top]} { return $top }
  return ""
}
