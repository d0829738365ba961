kind = "block"
kit = "asap7"
# synthesis ceiling of 1.5 x 72,000 = 108,000 cells, under the 110,000 that sign-off takes in one level
cells = 72000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.8

[timing]
max_delay_ns = 0.75

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lnk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "lnk*"
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

# port environment
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# link receive, source synchronous to lnkN_clk at its pin
[[timing.port]]
name = "lnk*_rx_*"
modes = ["func"]
input_ns = [0.120, 0.450]
against = "pin"

[[timing.port]]
name = "lnk*_credit"
modes = ["func"]
output_ns = [0.0, 0.500]
against = "pin"

# release channels
[[timing.port]]
name = "rel*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.330]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# full link rate on every port, a quarter of beats held
[[goal]]
figure = "bench_link_stall_cycles"
max = 0

# outline at RTL freeze: eight partitions at 64% utilization in a column with
# their channels, 3:1 (226.37 x 665.28 um)
[[goal]]
figure = "die_area_um2"
max = 150600
