name,figure,value
rosendale_gfp,bench_gfp_bytes_per_cycle,8
rosendale_gfp,bench_map_latency_cycles,6
rosendale_gfp,cell_area_um2,14509.8
rosendale_gfp,core_area_um2,73305.9
rosendale_gfp,die_area_um2,74504.3
rosendale_gfp,excepted_endpoints,18143
rosendale_gfp,exceptions,20
rosendale_gfp,hold_slack_ns,0.009473
rosendale_gfp,max_delays_ns,1.514
rosendale_gfp,period_ns,0.8037
rosendale_gfp,power_mw,187.638
rosendale_gfp,setup_slack_ns,0.112229
rosendale_gfp,synth_cells,83182
rosendale_gfp,timed_endpoints,77694
rosendale_gfp,wire_length_um,1.03785e+06
rosendale_gfp_eco,bench_gfp_bytes_per_cycle,8
rosendale_gfp_eco,bench_map_latency_cycles,6
rosendale_gfp_eco,cell_area_um2,15599
rosendale_gfp_eco,core_area_um2,73700.4
rosendale_gfp_eco,die_area_um2,74902
rosendale_gfp_eco,excepted_endpoints,268
rosendale_gfp_eco,exceptions,19
rosendale_gfp_eco,hold_slack_ns,0.014139
rosendale_gfp_eco,max_delays_ns,0.8
rosendale_gfp_eco,period_ns,0.8037
rosendale_gfp_eco,power_mw,188.953
rosendale_gfp_eco,setup_slack_ns,0.038427
rosendale_gfp_eco,synth_cells,87703
rosendale_gfp_eco,timed_endpoints,77694
rosendale_gfp_eco,wire_length_um,1.06074e+06
rosendale_gfp_fast,bench_gfp_bytes_per_cycle,8
rosendale_gfp_fast,bench_map_latency_cycles,6
rosendale_gfp_fast,cell_area_um2,14509.8
rosendale_gfp_fast,core_area_um2,73305.9
rosendale_gfp_fast,die_area_um2,74504.3
rosendale_gfp_fast,excepted_endpoints,18143
rosendale_gfp_fast,exceptions,20
rosendale_gfp_fast,hold_slack_ns,0.009473
rosendale_gfp_fast,max_delays_ns,0.714
rosendale_gfp_fast,period_ns,0.71445
rosendale_gfp_fast,power_mw,208.043
rosendale_gfp_fast,setup_slack_ns,0.022979
rosendale_gfp_fast,synth_cells,83182
rosendale_gfp_fast,timed_endpoints,77694
rosendale_gfp_fast,wire_length_um,1.03785e+06
