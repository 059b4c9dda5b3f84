# rosendale_gfp scan shift mode

# Mode
# Select scan_clk at every root mux.
set_case_analysis 1 [get_ports test_mode]
# Shift the chains and hold the regional gates open through their test enables.
set_case_analysis 1 [get_ports scan_en]
# Hold the functional clocks low, as the tester does while it shifts.
set_case_analysis 0 [get_ports {clk_line clk_fab clk_cfg}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the macros by 10%, since their views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Scan chains, south
set chain_inputs [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tester -max 4000 $chain_inputs
set_input_delay {*}$tester -min 0 $chain_inputs
set_output_delay {*}$tester -max 4000 $chain_outputs
set_output_delay {*}$tester -min 0 $chain_outputs

# Functional ports
# Time the functional ports against the tester clock at the scan budget, since they stay live while the chains shift.
set functional_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] map_req map_frame_sync cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {s_axis_tready fab_credit_* map_data* cfg_ack cfg_rdata[*]}]
set_input_delay {*}$tester -max 4000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 4000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs

# Functional captures
# scan_en holds every scan flop's select on SI in this mode, so no register takes its D input while the chains
# shift, and hold from one register into another's D is no check of this mode (scripts/check_shift_select.tcl
# shows the select at 1 on every register under this file's case analysis). Paths from the ports keep their hold
# check. Capture under scan_clk is no mode of the specification.
set_false_path -hold -from [all_registers -edge_triggered -clock_pins] \
    -to [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

# Resets
# Bound each raw reset to its synchronizers' first stages and drop the hold check, since the pin is asynchronous.
set resets [get_ports {rst_line_n rst_fab_n rst_cfg_n}]
set_max_delay 714 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
