# rosendale_gfp_fast: the faster speed grade of the one flat level, with
# clk_line at 9 x 155.52 MHz (1399.68 MHz). Every other limit is the standard
# grade's (rosendale_gfp.limits.toml), the port budgets included.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; this is the ceiling, twice the estimate.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# The specification's macro power at 1244.16 MHz, scaled by 9/8 with the line
# clock and rounded up (the ingress FIFOs' write side stays on clk_fab, so
# theirs is an upper bound).
[power]
macro_mw = { fakeram_256x128 = 4.5, fakeregfile_128x64 = 2.82, fakeram_256x64 = 2.25, fakeram7_256x32 = 1.35 }

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 0.71445
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fab_credit_*"
modes = ["func"]
output_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_gfp_bytes_per_cycle"
min = 7.99

[[goal]]
figure = "bench_map_latency_cycles"
max = 8

# Slice outline: the standard grade's
[[goal]]
figure = "die_area_um2"
max = 75000
