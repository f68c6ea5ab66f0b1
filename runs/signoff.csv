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
