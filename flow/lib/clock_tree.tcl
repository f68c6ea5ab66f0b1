# Clock tree stage, first session: the block's tree, saved before any repair
# The block's clock script edits the tree by odb after the tree builder has run (buffers removed, gates swapped), and
# the resizer's repair then crashed in the same session (exit 139 in repair_design), so repair reads the saved tree
# in a session of its own (flow/lib/cts.tcl).

source [file dirname [info script]]/back_end.tcl
source [file dirname [info script]]/repair.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_corners_stage $::env(PLACED_DATABASE) {SS FF}
read_constraints $flow_sdc
set_stage_parasitics
set_dont_use $dont_use_cells

report_step "Clock tree"
source $::env(FLOW_BLOCK_DIR)/clock.tcl
detailed_placement
check_placement

# Port budgets move to the built tree's mean arrival, so the constraints are read again
report_step "Timing on the built tree"
read_flow_constraints $flow_sdc $scan_enable
estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
report_stage_figures $reports/before_repair "clock tree, before repair"
report_clock_tree $reports/before_repair

save_stage $::env(STAGE_DATABASE)
