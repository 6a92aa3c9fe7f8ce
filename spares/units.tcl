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

# The clock port behind a clock pin, and whether a clock gate lies on the way.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list unknown $gated
}
