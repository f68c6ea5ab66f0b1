# Global placement stage: timing-driven global placement, then scan stitching by location

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_stage $::env(FLOOR_DATABASE)
read_constraints $flow_sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The figure the floorplan is sized for, kept in the database for the floorplan check
set block [ord::get_db_block]
set utilization [core_utilization]
odb::dbDoubleProperty_create $block utilization_at_global_placement $utilization
puts [format "Utilization at the start of global placement: %.2f%%" [expr {100 * $utilization}]]

# The scan enable reaches over 20,000 pins, and re-estimating so large a net after each repair stalls the timing-driven
# placement. A first placement without timing locates its loads for a tree, and the timing-driven placement then
# starts afresh with the tree in the netlist.
set padding [list -pad_left $placement_padding_sites -pad_right $placement_padding_sites]
set routability [expr {$placement_routability_driven ? {-routability_driven} : {}}]

report_step "Global placement without timing"
global_placement -density $placement_density {*}$padding

report_step "Scan enable tree"
set port_loads [[[$block findBTerm $scan_enable] getNet] getITerms]
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
puts "Inserted [buffer_scan_enable $enable_net $port_buffer_cell 24] scan enable buffers"

report_step "Timing-driven global placement"
global_placement -timing_driven {*}$routability -density $placement_density {*}$padding

report_step "Scan stitching"
set lengths [stitch_scan_chains $scan_chains $scan_in $scan_out $::env(SCAN_CHAIN_FILE)]
puts "Stitched [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"

report_step "Checks"
global_connect
check_macros
check_supplies
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage $::env(STAGE_DATABASE)
