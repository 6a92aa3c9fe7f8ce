# The flow times functional and shift paths in one: scan_en stays free, so that
# the enable gets its buffer tree and the chains their hold repair. Sign-off
# holds it in each mode by case analysis.
source $::env(OVAR_SDC)
unset_case_analysis [get_ports scan_en]

# The enable settles over two core cycles, since it switches only between
# capture and shift at the tester's 40 ns period. Hold stays on the launch edge.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks core_clk]
