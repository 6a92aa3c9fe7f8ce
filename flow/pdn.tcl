# SUPPLY NETS
# An SRAM's array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. The top reaches them from
# TopMetal2, which this block leaves empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 over the whole macro height, so
# Metal5 straps across each SRAM pick them up and meet the TopMetal1 straps.
# Three pairs per SRAM leave most of Metal5 to the signals that cross the
# columns.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_.*}
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -spacing 2.4 -pitch 38.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
