name,figure,value
gpc,bench_four_pass_cycles,3154
gpc,cell_area_um2,13719.5
gpc,core_area_um2,53528.6
gpc,die_area_um2,55575.6
gpc,excepted_endpoints,0
gpc,exceptions,2
gpc,hold_slack_ns,0.003513
gpc,period_ns,0.893
gpc,power_mw,78.9499
gpc,setup_slack_ns,0.004514
gpc,synth_cells,66973
gpc,timed_endpoints,89198
gpc,wire_length_um,865581
gpc_stall,bench_four_pass_cycles,3154
gpc_stall,bench_stall_frame_cycles,2099
gpc_stall,cell_area_um2,14059
gpc_stall,core_area_um2,53528.6
gpc_stall,die_area_um2,55575.6
gpc_stall,excepted_endpoints,0
gpc_stall,exceptions,2
gpc_stall,hold_slack_ns,0.003118
gpc_stall,period_ns,0.893
gpc_stall,power_mw,79.0969
gpc_stall,setup_slack_ns,0.006682
gpc_stall,synth_cells,69370
gpc_stall,timed_endpoints,89324
gpc_stall,wire_length_um,926751
