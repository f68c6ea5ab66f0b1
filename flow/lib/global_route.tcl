# Global route stage: routing guides, timing repair on their parasitics, and the congestion it leaves

source [file dirname [info script]]/back_end.tcl
source [file dirname [info script]]/repair.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_corners_stage $::env(CTS_DATABASE) {SS FF}
set_stage_parasitics
set_dont_use $dont_use_cells
read_flow_constraints $flow_sdc $scan_enable
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Routing resources
# Pin access crowds M2 and M3, so more of their tracks are held back for the detailed router than of the layers
# above, where the kit's flat quarter is eased. The first full-size route, at a flat quarter on every layer, ended
# with its overflow in one column of gcells at the core's centre, where the trees below 117 clock gates stacked their
# branches on the same tracks; the clock stage now puts the gates at the leaves instead.
set_stage_routing_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Clock gate outputs
# The tree builder leaves its double-spacing rule on the net of every gate it built a tree under, and after the
# clock stage each gate drives its registers directly. Held to that rule at 16 register clock pins apiece, these
# nets took part in 44% of the first route's 40,381 reported markers (M2 and M3 spacing and shorts beside the
# clock pins). The trunk and the tree's upper nets keep their rules.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getMTerm] getMaster] getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Default routing rule restored on $cleared clock gate outputs"

report_step "Global route"
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

report_step "Timing on the guides"
estimate_parasitics -global_routing
report_stage_figures $reports/before_repair "global route, before repair"

# Repaired cells move in legalization, so their nets are routed again
report_step "Timing repair"
repair_stage_timing
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
global_connect

report_step "Checks"
check_macros
check_constraints
estimate_parasitics -global_routing
report_stage_figures $reports "global route"
report_stage_paths $reports

save_stage $::env(STAGE_DATABASE)
