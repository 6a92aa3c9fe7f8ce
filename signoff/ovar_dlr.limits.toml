kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the top

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5                    # 133 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz register ring, asynchronous
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift on both clock ports
uncertainty_ns = [0.05, 0.2]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["core_clk", "reg_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# PORT BUDGETS
[[timing.port]]
name = ["ring0_*", "ring1_*"]
modes = ["func"]
input_ns = [0.0, 3.0]              # ring MACs adjacent
output_ns = [0.0, 3.0]
against = "mean"

[[timing.port]]
name = ["host_*", "app_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]             # a quarter of the 40 ns shift period
output_ns = [0.0, 10.0]
against = "mean"

# THROUGHPUT
[[goal]]
figure = "bench_stream_words_per_cycle"
min = 1.0                          # one word per cycle on every ingress stream

# OUTLINE
# 50% utilization at about 1.5:1 from the routed standard-cell area of
# 1.531 mm2 and 1.287 mm2 of SRAMs gives a die of about 5.74 mm2; the bound
# leaves room for about 1.5% more cell area from closure. The narrow outline
# lies inside it.
[[goal]]
figure = "die_area_um2"
max = 5800000
