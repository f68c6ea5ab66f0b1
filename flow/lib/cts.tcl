# Clock tree stage, second session: setup and hold repair at SS and FF together on the saved tree

source [file dirname [info script]]/back_end.tcl
source [file dirname [info script]]/repair.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_corners_stage $::env(TREE_DATABASE) {SS FF}
set_stage_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_flow_constraints $flow_sdc $scan_enable
estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)

report_step "Timing repair"
repair_stage_timing
detailed_placement
check_placement
global_connect

report_step "Checks"
check_macros
check_constraints
estimate_parasitics -placement
report_stage_figures $reports "clock tree"
report_clock_tree $reports
report_stage_paths $reports

save_stage $::env(STAGE_DATABASE)
