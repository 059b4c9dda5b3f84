# rosendale_gfp: the specification's limits for the one flat level.
kind = "block"
kit = "asap7"

# Planned size 50,000 cells; this is the ceiling, twice the estimate.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.5, fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2 }

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 0.8037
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

# Slice outline: 1.5:1 at 53% starting utilization of the scan-inserted
# netlist's cells, taps and macros (38,985 um2), with a 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 75000
