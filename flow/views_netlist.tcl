# HAND-OFF NETLIST
# The flow's 6_final.v leaves the antenna diodes out as physical-only cells,
# but sign-off's SPEF names their pins, and a flat timing of that pair drops
# the wire beyond a diode that sits in series (69 ps on host_tx_valid at
# narrow in r12). The hand-off netlist therefore keeps the diodes and leaves
# out only fill and decap cells.
read_db $::env(VIEW_ODB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_(fill|decap)_[0-9]+$} [$master getName]]} { lappend fill [$master getName] }
  }
}
write_verilog -remove_cells $fill $::env(VIEW_OUT)/6_final.v
