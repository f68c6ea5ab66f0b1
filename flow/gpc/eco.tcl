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

# A repair or a finding's fix reroutes the nets that it touches, which is only worth it on a route without markers:
# on one with markers the router reworks their regions anyway, so the database goes on unchanged and the figures
# above stand as the route's.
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
  puts "The route left $markers router markers: no repair on it"
  save_stage $::env(STAGE_DATABASE)
  exit
}

# Pins of every net before the ECO, and every cell's master, place and orientation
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
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cells moved at the sign-off run's findings
# Two findings of the whole sign-off run on the closure run's route (which this flow repeats exactly at its thread
# counts) come from where the router reaches a clock gate's pin, and routing the net again on the same pin access
# would draw them again. Each entry names the cell, the place in um, the move and the finding. A move is either
# 'mirror' (the cell is mirrored in its row: the footprint stays, the pins move to the other end) or 'shift N' (the
# cell moves N sites along its row, into free space once the fillers are out). The nets on a moved cell lose their
# wires and are routed again. An entry acts only while the place lies within the cell's box widened by 1 um, so that
# an entry left over from another route touches nothing.
set findings {
  {u_network.g_row_stage[2].g_lane[7].u_gate.u_icg_copy_15 132.200 56.445 mirror {M4 spacing and end-of-line
    keep-out between net5876 and a VDD via stack (M4.S.1 in the deck): the ENA pin lies under the M2 to M5 stack
    of the supply strap at x 132.25, the route reaches it from the left, and the router's patch ends its M4 wire
    1 nm over the stack's pad and 6 nm below it. Mirrored, the final run's deck found nothing there}}
  {u_network.g_col_first[5].u_gate.u_icg_copy_4 147.63 177.83 {shift 1} {V1 corner-to-corner spacing (V1.S.2 in
    the deck, 23 nm) between the router's V1 on the CLK pin's M1 stub (cell x 0.248 to 0.317, y 0.171 to 0.189)
    and the cell's own V1 under the pin's M2 (x 0.248 to 0.266, y 0.144 to 0.162): the router's V1 sits on the M1
    track at cell x 0.279, 4 nm clear in x and 18 nm in y, which the technology LEF's V1 spacing of 18 nm allows.
    Mirroring left the same pair, since the pin's V1s lie near both ends of the cell. One site (54 nm, one and a
    half M1 pitches) puts the M1 tracks at cell x 0.261 and 0.297 over the stub: a V1 at the first lies in
    projection, 18 nm from the cell's V1 (V1.S.1 asks 18), and one at the second 22 nm clear in x (28 nm corner
    to corner). The row has free sites on both sides of the cell}}
}
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set mirror {R0 MY MY R0 MX R180 R180 MX}
set moved {}
set shifts {}
foreach finding $findings {
  lassign $finding name x y move why
  # The database escapes the brackets of flattened names
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "Finding at ($x, $y): no cell $name here, nothing done"
    continue
  }
  set box [$inst getBBox]
  set px [expr {round($x * $units)}]
  set py [expr {round($y * $units)}]
  if {$px < [$box xMin] - $units || $px > [$box xMax] + $units ||
      $py < [$box yMin] - $units || $py > [$box yMax] + $units} {
    puts "Finding at ($x, $y): the place is outside $name, nothing done"
    continue
  }
  switch -- [lindex $move 0] {
    mirror {
      set before_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set orient [$inst getOrient]
      $inst setLocationOrient [dict get $mirror $orient]
      set box [$inst getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before_box} {
        error "$name moved when mirrored: $before_box to [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
      puts "Finding at ($x, $y): $name mirrored from $orient to [$inst getOrient]"
    }
    shift {
      # Done once the fillers are out, below
      dict set shifts $name [lindex $move 1]
    }
    default {
      error "Finding at ($x, $y): unknown move $move"
    }
  }
  lappend moved $name
}

# Hold margin of the repair round
# The earlier stages repair hold to a 10 ps margin that covers the step from estimated to extracted wires. Here the
# wires are extracted, and at that margin the closure run's repair added 228 hold buffers and rerouted 225 nets for a
# block that already met hold (+0.5 ps). At 0, the final run's ECO left hold at +0.5 ps and sign-off then read
# -0.6 ps on rst_n to rst_n_q at FF: the ECO's route reworks wires of the register tree's trunk, which put that
# register's clock 0.9 ps later and the input's reference register 0.2 ps earlier. The repair keeps 3 ps, about
# three times that step.
set hold_margin_ps 3

if {$setup_slack >= 0 && $hold_slack >= $hold_margin_ps && !$electrical && ![llength $moved]} {
  puts "Nothing to repair"
  save_stage $::env(STAGE_DATABASE)
  exit
}


# Repair round
# Only new and resized cells may move, so unchanged cells are locked through legalization and set free after it.
# Slew at SS is repaired a little below the limit, since the new buffers' wires are estimated until extraction
set eco_slew_margin_pct 5
report_step "Repair"
remove_fillers
global_route -start_incremental
dict for {name sites} $shifts {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set from [$inst getLocation]
  set x [expr {[lindex $from 0] + $sites * $site_width}]
  set y [lindex $from 1]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    set box [$other getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      error "$name cannot move $sites sites to ($x, $y): [$other getName] lies there"
    }
  }
  $inst setLocation $x $y
  puts "Finding: $name moved $sites sites along its row, from $from to [$inst getLocation]"
}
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
      if {[dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
    puts "No instance of the pin $pin here, nothing done"
    return NULL
  }
  return [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
}
proc take_off_wires {pins} {
  foreach pin [lsort -unique $pins] {
    set net [pin_net $pin]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Wires taken off [$net getName], the net of $pin"
    }
  }
}
# On the closure run's route (which this flow repeats exactly at its thread counts) the ECO's route stopped on this
# pin in every attempt: twice in the closure run, and once more when the route was first made to start again, some
# 20 minutes into its first iteration. Its net loses its wires before the first route, which saves that attempt.
set access_findings {u_engine_0.u_choose.flip_member_q[13]$_DFF_P_/SE}
set access_pins [lmap pin $access_findings {string map {[ \\[ ] \\]} $pin}]
if {[file exists $access_file]} {
  lappend access_pins {*}[split [string trim [read [set f [open $access_file]]]] "\n"]
  close $f
}
take_off_wires $access_pins

report_step "Detailed route"
set_stage_routing_layers
set attempts_left 4
while 1 {
  set route_log $reports/route_attempt_[expr {5 - $attempts_left}].log
  # tee runs the command as given, without substitution
  if {![catch {tee -file $route_log [list detailed_route -output_drc $reports/route_drc.rpt -verbose 1]} message]} {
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
