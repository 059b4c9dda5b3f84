# rosendale_gfp functional mode, standard grade

# The standard grade's constraints for judging a layout at clk_line 1244.16 MHz. They differ from constraints/func.sdc
# in the clk_line period and the crossings' and resets' bound alone; the layout is built with constraints/func.sdc.

# Mode
# Select the functional clock at every root mux.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan flops on their functional data, the regional gates on their enables and the chain outputs low.
set_case_analysis 0 [get_ports scan_en]
# Hold the chain inputs and the tester clock low, as the chip's test controller does outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_clk]

# clk_line
create_clock -name clk_line -period 803.7 [get_ports clk_line]
set_clock_uncertainty -setup 25 [get_clocks clk_line]
set_clock_uncertainty -hold 10 [get_clocks clk_line]

# clk_fab
create_clock -name clk_fab -period 1280 [get_ports clk_fab]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# clk_cfg
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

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

# Packet buffer, west
set fabric [at_mean_arrival clk_fab]
set fabric_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set fabric_outputs [get_ports {s_axis_tready fab_credit_*}]
set_input_delay {*}$fabric -max 576 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 512 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SONET mapper, east
set line [at_mean_arrival clk_line]
set mapper_inputs [get_ports {map_req map_frame_sync}]
set mapper_outputs [get_ports {map_data[*] map_data_valid}]
set_input_delay {*}$line -max 360 $mapper_inputs
set_input_delay {*}$line -min 0 $mapper_inputs
set_output_delay {*}$line -max 400 $mapper_outputs
set_output_delay {*}$line -min 0 $mapper_outputs

# Register port, north
set management [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$management -max 1600 $register_inputs
set_input_delay {*}$management -min 0 $register_inputs
set_output_delay {*}$management -max 1800 $register_outputs
set_output_delay {*}$management -min 0 $register_outputs

# Resets
# Bound each raw reset to its synchronizers' first stages and drop the hold check, since the pin is asynchronous.
set resets [get_ports {rst_line_n rst_fab_n rst_cfg_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk_line and clk_fab
# Bound the Gray pointers, credits and resets that cross into the other clock, and drop hold, since the clocks are asynchronous.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_line]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_fab]

# Crossings between clk_cfg and clk_line
# Bound the four-phase handshake and its held address and data, and drop hold, since the clocks are asynchronous.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_line]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_cfg]

