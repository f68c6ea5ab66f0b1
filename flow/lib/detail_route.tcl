# Detailed route stage: wires and vias on the guides, then fill in every free site

source [file dirname [info script]]/back_end.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $::env(FLOW_BLOCK_DIR)/route.tcl
set_thread_count $route_threads

open_stage $::env(GLOBAL_ROUTE_DATABASE)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

report_step "Detailed route"
set_stage_routing_layers
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1

report_step "Fill"
filler_placement $fill_cells
check_placement
global_connect

report_step "Checks"
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
set out [open $reports/figures.txt w]
puts $out "router_violations $violations"
close $out
check_antennas -report_file $reports/antennas.txt
report_design_area

save_stage $::env(STAGE_DATABASE)
