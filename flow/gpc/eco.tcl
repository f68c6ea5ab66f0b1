# gpc ECO stage: extracted timing of the routed block, and one repair round with incremental routing where it fails

source [file dirname [info script]]/../lib/back_end.tcl
source [file dirname [info script]]/../lib/repair.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_corners_stage $::env(ROUTED_DATABASE) {SS FF}
set_stage_parasitics
set_dont_use $dont_use_cells
read_spef -corner ss $::env(ROUTED_SPEF)
read_spef -corner ff $::env(ROUTED_SPEF)
read_flow_constraints $flow_sdc $scan_enable
read_spef -corner ss $::env(ROUTED_SPEF)
read_spef -corner ff $::env(ROUTED_SPEF)
set reports $::env(STAGE_REPORTS)
report_stage_figures $reports/before_repair "routed, extracted"
report_stage_paths $reports/before_repair

# Anything left to repair
set setup_slack [worst_slack_at ss max]
set hold_slack [worst_slack_at ff min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts [format "Routed block: setup %.1f ps at SS, hold %.1f ps at FF, %d slew, capacitance or fanout violations" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && !$electrical} {
  puts "Nothing to repair"
  save_stage $::env(STAGE_DATABASE)
  exit
}

# A repair reroutes the nets that it touches, which is only worth it on a route without markers: on one with markers
# the router reworks their regions anyway, so the database goes on unchanged and the figures above stand as the
# route's.
set markers ""
set figures [open $::env(ROUTER_FIGURES)]
foreach line [split [read $figures] "\n"] {
  regexp {^router_violations ([0-9]+)$} $line -> markers
}
close $figures
if {$markers eq ""} {
  error "$::env(ROUTER_FIGURES) gives no count of router markers"
}
if {$markers > 0} {
  puts "The route left $markers router markers: no timing repair on it"
  save_stage $::env(STAGE_DATABASE)
  exit
}

# Pins of every net before the repair, and every cell's master and place
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair round
# Only new and resized cells may move, so unchanged cells are locked through legalization and set free after it.
# The earlier stages repair hold to a 10 ps margin that covers the step from estimated to extracted wires. Here the
# wires are extracted, so hold is repaired to 0: at the margin the closure run's repair added 228 hold buffers and
# rerouted 225 nets for a block that already met hold (+0.5 ps).
set hold_margin_ps 0
# Slew at SS is repaired a little below the limit, since the new buffers' wires are estimated until extraction
set eco_slew_margin_pct 5
report_step "Repair"
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct
repair_stage_timing
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lindex [dict get $cells [$inst getName]] 1] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# The incremental route can stop with DRT-1231 (a pin without access point) on the pin of a cell that the repair
# neither moved nor crowded: on the closure run's block it stopped so twice on the same scan enable pin, some 15
# minutes into its first iteration. The net of such a pin loses its wires as well, keeping its guides, and the route
# starts again. The pins are kept in a file, so that an attempt in a new session (flow/make/back_end.mk) takes off
# the wires of every pin that an earlier one stopped on, before its first route.
set access_file $::env(ECO_ACCESS_PINS)
proc pin_net {pin} {
  set block [ord::get_db_block]
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 names $pin, whose instance is not in the block"
  }
  return [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
}
proc take_off_wires {pins} {
  foreach pin $pins {
    set net [pin_net $pin]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Wires taken off [$net getName], the net of $pin"
    }
  }
}
set access_pins {}
if {[file exists $access_file]} {
  set access_pins [split [string trim [read [set f [open $access_file]]]] "\n"]
  close $f
}
take_off_wires $access_pins

report_step "Detailed route"
set_stage_routing_layers
set attempts_left 4
while 1 {
  set route_log $reports/route_attempt_[expr {5 - $attempts_left}].log
  if {![catch {tee -file $route_log {detailed_route -output_drc $reports/route_drc.rpt -verbose 1}} message]} {
    break
  }
  set stopped [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read [set f [open $route_log]]]]
  close $f
  if {$message ne "DRT-1231" || ![llength $stopped] || [incr attempts_left -1] == 0} {
    error "The ECO's detailed route stopped: $message"
  }
  set new_pins [lmap {- pin} $stopped {set pin}]
  set f [open $access_file a]
  puts $f [join $new_pins "\n"]
  close $f
  puts "The route stopped with DRT-1231 on $new_pins: their nets lose their wires, and the route starts again"
  take_off_wires $new_pins
}
puts "Router violations: [detailed_route_num_drvs]"
filler_placement $fill_cells
check_placement
global_connect

report_step "Checks"
estimate_parasitics -global_routing
report_stage_figures $reports "ECO, estimated"
save_stage $::env(STAGE_DATABASE)
