# ECO apply: the functional patch on release 2.0's final database, new flip-flops stitched into its scan chains

source [file dirname [info script]]/../lib/back_end.tcl
source [file dirname [info script]]/../lib/repair.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/wiring.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores
package require json

set reports $::env(STAGE_REPORTS)
file mkdir $reports
open_corners_stage $::env(ECO_START_DATABASE) {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Lookups
# Flattened names carry escaped brackets in the database (u_bank_0.addr_q\[3\]), so a name given without them is
# tried escaped as well.
proc escaped {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [has_load $net]} {
      return 0
    }
  }
  return 1
}

# Registers, clock gates, macros, taps and fill are never swept
proc never_swept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [$master isFiller] ||
    [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(S?DFF|SDF|ICG|DHL|DLL|TAPCELL)} [$master getName]]}]
}

# The gate that the patch names, or one of the copies that the clock stage made of it
proc under_gate {source gate} {
  if {$gate eq ""} {
    return [expr {$source eq "port"}]
  }
  if {$source eq $gate} {
    return 1
  }
  set length [string length $gate]
  return [expr {[string equal -length $length $source $gate] &&
    [regexp {^_copy_[0-9]+$} [string range $source $length end]]}]
}

proc keys_of {entry allowed what} {
  foreach key [dict keys $entry] {
    if {$key ni $allowed} {
      error "patch: unknown field $key in $what"
    }
  }
}

# Release 2.0 as it stands
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set base_nets [$net getName] [net_pins $net]
}
set base_cells {}
set unloaded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set base_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![never_swept $inst] && [drives_nothing $inst]} {
    dict set unloaded $name 1
  }
}
puts "Release 2.0: [dict size $base_cells] instances, [dict size $base_nets] signal nets, [dict size $unloaded] cells without a load"

# Patch
report_step "Patch"
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file
keys_of $patch {nets cells flops connect} "the patch"
foreach key {nets cells flops connect} {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

set new_nets {}
foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
    error "patch: new net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc patch_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  return [find_net $name]
}

proc new_inst {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: unknown master $master_name for $name"
  }
  if {[$master getType] ne "CORE"} {
    error "patch: $master_name of $name is not a standard cell"
  }
  set name [escaped $name]
  if {[$block findInst $name] ne "NULL"} {
    error "patch: instance $name exists already"
  }
  return [odb::dbInst_create $block $master $name]
}

proc connect_pins {inst pins} {
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [[$inst getMaster] getName] has no pin $pin ([$inst getName])"
    }
    $iterm connect [patch_net $net_name]
  }
}

set new_cells {}
foreach cell [dict get $patch cells] {
  keys_of $cell {name master pins from} "cell [dict get $cell name]"
  set inst [new_inst [dict get $cell name] [dict get $cell master]]
  connect_pins $inst [dict get $cell pins]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "patch: input [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    }
  }
  lappend new_cells $inst
}

# New flip-flops take the scan twin of their master, as the base's swap does
set new_flops {}
foreach flop [dict get $patch flops] {
  keys_of $flop {name master pins clock_gate} "flop [dict get $flop name]"
  set name [dict get $flop name]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[LR])$} [dict get $flop master] -> suffix]} {
    error "patch: flop $name has master [dict get $flop master], which has no scan twin here"
  }
  set pins [dict get $flop pins]
  keys_of $pins {D QN} "the pins of flop $name"
  if {![dict exists $pins D]} {
    error "patch: flop $name has no D"
  }
  set gate ""
  if {[dict exists $flop clock_gate] && [dict get $flop clock_gate] ni {null ""}} {
    set gate_inst [find_inst [dict get $flop clock_gate]]
    if {![string match ICG* [[$gate_inst getMaster] getName]]} {
      error "patch: clock gate [dict get $flop clock_gate] of $name is a [[$gate_inst getMaster] getName]"
    }
    set gate [$gate_inst getName]
  }
  set inst [new_inst $name SDFH$suffix]
  connect_pins $inst $pins
  lappend new_flops [list $inst $gate]
  lappend new_cells $inst
}

# Load pins and ports move to their new nets
# The clock stage copied each clock gate for the leaf groups of its registers (NAME_copy_N), so a gate's pin moves
# on every copy that shares its net.
set connections {}
set listed {}
foreach entry [dict get $patch connect] {
  if {[dict exists $entry inst] && [dict exists $entry pin]} {
    dict set listed [[find_inst [dict get $entry inst]] getName]/[dict get $entry pin] 1
  }
}
foreach entry [dict get $patch connect] {
  lappend connections $entry
  if {![dict exists $entry inst]} continue
  set inst [find_inst [dict get $entry inst]]
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst findITerm [dict get $entry pin]] eq "NULL"} continue
  set old [[$inst findITerm [dict get $entry pin]] getNet]
  foreach copy [$block getInsts] {
    if {![under_gate [$copy getName] [$inst getName]] || [$copy getName] eq [$inst getName]} continue
    set iterm [$copy findITerm [dict get $entry pin]]
    if {$iterm ne "NULL" && $old ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getId] == [$old getId] &&
        ![dict exists $listed [$copy getName]/[dict get $entry pin]]} {
      lappend connections [dict replace $entry inst [$copy getName]]
    }
  }
}
set lost {}
set moved 0
foreach entry $connections {
  if {[dict exists $entry inst]} {
    keys_of $entry {inst pin net} "a connection"
    set inst [find_inst [dict get $entry inst]]
    if {![dict exists $base_cells [$inst getName]]} {
      error "patch: connection on [$inst getName], which is not a release 2.0 instance"
    }
    set iterm [$inst findITerm [dict get $entry pin]]
    if {$iterm eq "NULL"} {
      error "patch: [$inst getName] has no pin [dict get $entry pin]"
    }
    if {![$iterm isInputSignal]} {
      error "patch: [$inst getName]/[dict get $entry pin] is not an input"
    }
  } elseif {[dict exists $entry port]} {
    keys_of $entry {port net} "a connection"
    set iterm [$block findBTerm [dict get $entry port]]
    if {$iterm eq "NULL"} {
      error "patch: no port [dict get $entry port]"
    }
    if {[$iterm getIoType] ne "OUTPUT"} {
      error "patch: port [dict get $entry port] is not an output"
    }
  } else {
    error "patch: a connection names neither an instance nor a port: $entry"
  }
  set net [patch_net [dict get $entry net]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getId] == [$net getId]} {
      error "patch: a connection to [dict get $entry net] is already there"
    }
    lappend lost [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  incr moved
}

# Every new net has one driver and a load
dict for {name net} $new_nets {
  set drivers [llength [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 || ![has_load $net]} {
    error "patch: new net $name has $drivers drivers and [expr {[has_load $net] ? {} : {no }}]load"
  }
}
puts "Patch: [dict size $new_nets] nets, [llength $new_cells] cells of which [llength $new_flops] flip-flops, $moved pins moved"

# Cells left without a load
# The sweep starts only from the nets that lost a pin. A cell that drove nothing in release 2.0 stays, since it is
# not the patch's to remove.
report_step "Sweep"
set removed {}
set pending [lsort -unique $lost]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  if {[has_load $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[never_swept $inst] || [dict exists $unloaded $inst_name] || ![drives_nothing $inst]} continue
    if {![dict exists $base_cells $inst_name]} {
      error "new cell $inst_name drives nothing"
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
        lappend pending [$other_net getName]
      }
    }
    lappend removed [list $inst_name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
set out [open $reports/removed_cells.txt w]
foreach cell $removed {
  puts $out [join $cell " "]
}
close $out
puts "Cells removed without a load: [llength $removed] (list in $reports/removed_cells.txt)"

# Placement targets
# Each new cell's target is the centre of the pins that it connects to and that are placed: the drivers of its
# inputs and the loads of its outputs. A cell that sees only other new cells waits for them.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [placed_centre [$iterm getInst]] x y
  }
  return [list $x $y]
}

proc placement_target {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getId] == [$inst getId] || ![$other_inst isPlaced]} continue
      if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$output == ([$bterm getIoType] eq "OUTPUT")} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  return [list $x $y]
}

# The cell's centre goes on the target, inside the core
proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc place_new_cells {cells} {
  set targets {}
  while {[llength $cells]} {
    set ready {}
    set waiting {}
    foreach inst $cells {
      set target [placement_target $inst]
      if {[llength $target]} {
        lappend ready [list $inst {*}$target]
      } else {
        lappend waiting $inst
      }
    }
    if {![llength $ready]} {
      error "new cells connect to no placed cell: [lmap inst $waiting {$inst getName}]"
    }
    foreach item $ready {
      lassign $item inst x y
      place_at $inst $x $y
      dict set targets [$inst getName] [list $x $y]
    }
    set cells $waiting
  }
  return $targets
}

report_step "Placement targets"
set targets [place_new_cells $new_cells]

# Scan chains
# Each new flip-flop stays at its target, beside its logic, and goes into a chain between two consecutive
# neighbours A and B. A's link (with any hold buffers on it) then feeds the new flip-flop, whose QN reaches B through
# an inverter: SDFH has QN only, and the extra inversion keeps the chain's end cell valid for its new length.
# A first version placed each new flip-flop among the sinks of a leaf net that two neighbours shared, up to 180 um
# from its logic, and its data nets, stretched so, were 97 ps short at SS once routed and extracted.
report_step "Scan chains"
set chains {}
set file [open $::env(ECO_CHAIN_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain ([0-9]+) (\S+) (\S+) length ([0-9]+)(.*)$} $line -> index input output length rest]} {
    dict set chains $index [dict create input $input output $output length $length rest $rest flops {}]
  } elseif {[string trim $line] ne ""} {
    if {![info exists index] || [regexp {^\S} $line]} {
      error "$::env(ECO_CHAIN_FILE): unexpected line '$line'"
    }
    dict set chains $index flops [concat [dict get $chains $index flops] [list [string trim $line]]]
  }
}
close $file
if {![dict size $chains]} {
  error "$::env(ECO_CHAIN_FILE) lists no chain"
}
dict for {index chain} $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    error "chain $index lists [llength [dict get $chain flops]] flip-flops for length [dict get $chain length]"
  }
}

# Clock source of a net: the clock gate above it, or the port, through buffers and inverters
set clock_sources {}
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[dict exists $clock_sources $start]} {
    return [dict get $clock_sources $start]
  }
  set source ""
  while {$source eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source port
      }
    }
    if {$source ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] above $start has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net above $start is driven by [$inst getName] ($master)"
    }
  }
  dict set clock_sources $start $source
  return $source
}

# The net that feeds B's scan input must come from A's QN, through buffers only
proc check_link {a b} {
  set net [[$b findITerm SI] getNet]
  set a_output [[$a findITerm QN] getNet]
  while {[$net getId] != [$a_output getId]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "the scan input of [$b getName] is not fed by [$a getName] through buffers"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set lengths [lmap {index chain} $chains {dict get $chain length}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops are not balanced to begin\
    with"
}

# Consecutive neighbours that a chain offers: {position A B leaf x y} each, where leaf is the leaf clock net that A
# and B share, or "" where they sit on two leaf nets
proc chain_pairs {names} {
  set pairs {}
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    if {[string match "inverter *" [lindex $names $position]] || [string match "inverter *" [lindex $names $position+1]]} {
      continue
    }
    set a [find_inst [lindex $names $position]]
    set b [find_inst [lindex $names $position+1]]
    set clock [[$a findITerm CLK] getNet]
    set b_clock [[$b findITerm CLK] getNet]
    set leaf ""
    if {$clock ne "NULL" && $b_clock ne "NULL" && [$b_clock getId] == [$clock getId]} {
      set leaf $clock
    }
    lassign [placed_centre $a] ax ay
    lassign [placed_centre $b] bx by
    lappend pairs [list $position $a $b $leaf [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
  }
  return $pairs
}

# Every chained flip-flop's leaf clock net, clock source and place, for the leaf net nearest a new flip-flop
set leaf_sinks {}
dict for {index chain} $chains {
  foreach name [dict get $chain flops] {
    if {[string match "inverter *" $name]} continue
    set inst [find_inst $name]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    lassign [placed_centre $inst] x y
    lappend leaf_sinks [list $clock [clock_source $clock] $x $y]
  }
}
proc nearest_leaf {gate x y} {
  set best {}
  foreach sink $::leaf_sinks {
    lassign $sink clock source sink_x sink_y
    if {![under_gate $source $gate]} continue
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $clock]
    }
  }
  if {![llength $best]} {
    error "no leaf clock net under the clock gate '$gate' in any chain"
  }
  return [lindex $best 1]
}

# A pair costs a new flip-flop its distance from the flip-flop's target, the length of the scan wires into and out
# of it. A pair on one leaf net under the flip-flop's clock gate and within reach lets the flip-flop join that leaf
# net, so that its shift paths stay inside it; any other pair costs a crossing as well, since the flip-flop then
# joins the leaf net of its clock nearest its target and its shift paths cross leaf nets, as the chains' own do
# between their segments, with the stage's hold repair on them.
set leaf_reach [expr {15 * $units}]
set crossing_cost [expr {1000.0 * $units}]
proc pair_cost {pair gate x y} {
  lassign $pair - - - leaf pair_x pair_y
  set distance [expr {abs($pair_x - $x) + abs($pair_y - $y)}]
  set inside [expr {$leaf ne "" && $distance <= $::leaf_reach && [under_gate [clock_source $leaf] $gate]}]
  return [list [expr {$distance + ($inside ? 0 : $::crossing_cost)}] $inside]
}
proc best_pair {pairs gate x y} {
  set best {}
  foreach pair $pairs {
    lassign [pair_cost $pair $gate $x $y] cost inside
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $inside $pair]
    }
  }
  return $best
}

# Chain lengths stay within one: with every chain's length and the new flip-flops added up, each chain ends at the
# floor of the mean or one above it, and only as many chains as the remainder end above.
set chain_pairs {}
set capacity {}
set total [llength $new_flops]
dict for {index chain} $chains {
  dict set chain_pairs $index [chain_pairs [dict get $chain flops]]
  incr total [dict get $chain length]
}
set floor_length [expr {$total / [dict size $chains]}]
set spare [expr {$total % [dict size $chains]}]
dict for {index chain} $chains {
  set room [expr {$floor_length - [dict get $chain length]}]
  if {$room < -1 || ($room == -1 && [incr spare -1] < 0)} {
    error "chain $index of [dict get $chain length] flip-flops cannot stay within one of the others"
  }
  dict set capacity $index [expr {max($room, 0)}]
}

# Assignment: costs on the chains as they stand, the flip-flop whose best chain beats its second by most goes first,
# then a swap of two flip-flops' chains is taken while it lowers the total
set costs {}
foreach item $new_flops {
  lassign $item flop gate
  lassign [dict get $targets [$flop getName]] x y
  dict for {index pairs} $chain_pairs {
    dict set costs [$flop getName] $index [lindex [best_pair $pairs $gate $x $y] 0]
  }
}
proc open_chain {index} {
  return [expr {[dict get $::capacity $index] > 0 || $::spare > 0}]
}
proc take_chain {index} {
  if {[dict get $::capacity $index] > 0} {
    dict incr ::capacity $index -1
  } else {
    incr ::spare -1
  }
}
set assigned {}
set pending $new_flops
while {[llength $pending]} {
  set pick {}
  foreach item $pending {
    set name [[lindex $item 0] getName]
    set ranked [lsort -real -index 1 [lmap {index cost} [dict get $costs $name] {
      if {![open_chain $index]} continue
      list $index $cost
    }]]
    if {![llength $ranked]} {
      error "no chain left open for $name"
    }
    set regret [expr {[llength $ranked] > 1 ? [lindex $ranked 1 1] - [lindex $ranked 0 1] : 1e30}]
    if {![llength $pick] || $regret > [lindex $pick 0]} {
      set pick [list $regret $item [lindex $ranked 0 0]]
    }
  }
  lassign $pick - item index
  take_chain $index
  dict set assigned [[lindex $item 0] getName] $index
  set pending [lsearch -all -inline -not -exact $pending $item]
}
set swapped 1
set swaps 0
while {$swapped} {
  set swapped 0
  set names [dict keys $assigned]
  foreach first $names {
    foreach second $names {
      set i [dict get $assigned $first]
      set j [dict get $assigned $second]
      if {$i == $j} continue
      set gain [expr {[dict get $costs $first $i] + [dict get $costs $second $j] - [dict get $costs $first $j] -
        [dict get $costs $second $i]}]
      if {$gain > 0} {
        dict set assigned $first $j
        dict set assigned $second $i
        set swapped 1
        incr swaps
      }
    }
  }
}
puts "Scan assignment: [llength $new_flops] new flip-flops, $swaps swaps after the first pass"

set insertions {}
set links {}
set crossings 0
foreach item $new_flops {
  lassign $item flop gate
  set index [dict get $assigned [$flop getName]]
  lassign [dict get $targets [$flop getName]] x y
  lassign [best_pair [dict get $chain_pairs $index] $gate $x $y] cost inside pair
  lassign $pair position a b leaf pair_x pair_y
  set distance [expr {abs($pair_x - $x) + abs($pair_y - $y)}]
  check_link $a $b
  set clock [expr {$inside ? $leaf : [nearest_leaf $gate $x $y]}]
  if {!$inside} {
    incr crossings
  }

  set link [[$b findITerm SI] getNet]
  [$b findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$a findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$flop getName]_shift]
    [$flop findITerm QN] connect $output
  }
  dict incr links $index
  set link_name scan_chain_${index}_eco_[dict get $links $index]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${link_name}_inverter]
  set inverted [odb::dbNet_create $block ${link_name}_net]
  [$inverter findITerm A] connect $output
  [$inverter findITerm Y] connect $inverted
  [$b findITerm SI] connect $inverted
  lappend new_cells $inverter
  dict set targets {*}[place_new_cells [list $inverter]]

  set names [linsert [dict get $chains $index flops] $position+1 [$flop getName] "inverter [$inverter getName]"]
  dict set chains $index flops $names
  dict set chains $index length [expr {[dict get $chains $index length] + 1}]
  dict set chain_pairs $index [chain_pairs $names]
  lappend insertions [format "%s: chain %d between %s and %s%s, on %s (%s), scan wires %.1f um from the pair" \
    [$flop getName] $index [$a getName] [$b getName] [expr {$inside ? "" : " (across leaf nets)"}] [$clock getName] \
    [clock_source $clock] [expr {$distance / $units}]]
}
puts "Scan chains: [expr {[llength $new_flops] - $crossings}] new flip-flops inside their neighbours' leaf net,\
  $crossings across leaf nets"
foreach line $insertions {
  puts $line
}

set out [open $::env(ECO_VARIANT_CHAIN_FILE) w]
dict for {index chain} $chains {
  puts $out "chain $index [dict get $chain input] [dict get $chain output] length [dict get $chain length][dict get $chain rest]"
  foreach line [dict get $chain flops] {
    puts $out "  $line"
  }
}
close $out

# Held wiring under the new cells
# New cells go into fill under release 2.0's wires, which stay as they are. Where another net's M1 or V1 lies over a
# cell the two would short, and a pin whose every M2 landing is taken cannot be reached by the router (the first test
# route stopped so, with a short on M2 into an XOR2's B pin). The M1, V1 and M2 shapes of every routed net are
# kept in bins of 2 um for those checks.
set bin_size [expr {2 * $units}]
set move_limit_um 20
set tech [ord::get_db_tech]
set first_metal [$tech findRoutingLayer 1]
set second_metal [$tech findRoutingLayer 2]
set first_cut [$first_metal getUpperLayer]
set checked_layers [list [$first_metal getId] [$first_cut getId] [$second_metal getId]]
set landing_via ""
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getId] == [$first_metal getId] && [[$via getTopLayer] getId] == [$second_metal getId]} {
    set landing_via $via
    break
  }
}
if {$landing_via eq ""} {
  error "no via from [$first_metal getName] to [$second_metal getName] in the technology"
}
set landing {}
foreach box [$landing_via getBoxes] {
  if {[[$box getTechLayer] getId] == [$second_metal getId]} {
    set landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set second_metal_tracks [lsort -integer -unique [[$block findTrackGrid $second_metal] getGridY]]

# Only nets whose pins lie within reach of a target are read, since the rest cannot meet a new cell.
report_step "Held wiring"
set reach [expr {(30 + $move_limit_um) * $units}]
set reach_bins {}
dict for {name target} $targets {
  lassign $target x y
  for {set bin_x [expr {($x - $reach) / $bin_size}]} {$bin_x <= ($x + $reach) / $bin_size} {incr bin_x} {
    for {set bin_y [expr {($y - $reach) / $bin_size}]} {$bin_y <= ($y + $reach) / $bin_size} {incr bin_y} {
      dict set reach_bins $bin_x,$bin_y 1
    }
  }
}
proc within_reach {box} {
  global reach_bins bin_size
  for {set bin_x [expr {[$box xMin] / $bin_size}]} {$bin_x <= [$box xMax] / $bin_size} {incr bin_x} {
    for {set bin_y [expr {[$box yMin] / $bin_size}]} {$bin_y <= [$box yMax] / $bin_size} {incr bin_y} {
      if {[dict exists $reach_bins $bin_x,$bin_y]} {
        return 1
      }
    }
  }
  return 0
}
set wiring_bins {}
set wiring_shapes 0
set wiring_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ![within_reach [$net getTermBBox]]} continue
  incr wiring_nets
  set net_id [$net getId]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      set boxes [via_boxes {*}[lrange $shape 1 end]]
    } else {
      set boxes [list [lrange $shape 1 end]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getId] ni $checked_layers} continue
      set item [list [$layer getId] $x1 $y1 $x2 $y2 $net_id]
      for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
          dict lappend wiring_bins $bin_x,$bin_y $item
        }
      }
      incr wiring_shapes
    }
  }
}
puts "Routed M1, V1 and M2 shapes near the new cells: $wiring_shapes of $wiring_nets nets"

# Shapes of one layer that come within a box, other than those of the given nets
proc wiring_in {layer x1 y1 x2 y2 own_nets} {
  global wiring_bins bin_size
  set found {}
  for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
      if {![dict exists $wiring_bins $bin_x,$bin_y]} continue
      foreach item [dict get $wiring_bins $bin_x,$bin_y] {
        lassign $item item_layer item_x1 item_y1 item_x2 item_y2 net_id
        if {$item_layer != $layer || [dict exists $own_nets $net_id]} continue
        if {$item_x1 < $x2 && $x1 < $item_x2 && $item_y1 < $y2 && $y1 < $item_y2} {
          lappend found $item
        }
      }
    }
  }
  return $found
}

# A pin's shape on the first metal, placed
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch -- [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
    MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2
    }
    default {
      error "[$inst getName] has orientation [$inst getOrient]"
    }
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Why a new cell cannot stay where it is, or nothing
# Every net of the patch's cells is routed again, so only the wires of other nets count. The checks are a coarse
# stand-in for the router's own pin access: a pin passes with one M2 track over its M1 where a V1 landing clears all
# other M2 wiring by the layer's spacing.
proc placement_problem {cell own_nets} {
  global first_metal first_cut second_metal landing second_metal_tracks
  set box [$cell getBBox]
  set spacing [$first_metal getSpacing]
  set found [wiring_in [$first_metal getId] [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] \
    [$box yMax] $own_nets]
  lappend found {*}[wiring_in [$first_cut getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $own_nets]
  if {[llength $found]} {
    return "M1 or V1 of another net over the cell"
  }
  set spacing [$second_metal getSpacing]
  lassign $landing landing_x1 landing_y1 landing_x2 landing_y2
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set reachable 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getId] != [$first_metal getId]} continue
        lassign [placed_box $cell $shape] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        foreach y $second_metal_tracks {
          if {$y < $y1 || $y > $y2} continue
          if {![llength [wiring_in [$second_metal getId] [expr {$x + $landing_x1 - $spacing}] \
              [expr {$y + $landing_y1 - $spacing}] [expr {$x + $landing_x2 + $spacing}] \
              [expr {$y + $landing_y2 + $spacing}] $own_nets]]} {
            set reachable 1
            break
          }
        }
        if {$reachable} break
      }
      if {$reachable} break
    }
    if {!$reachable} {
      return "no free M2 landing on pin [[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Legal placement of the new cells
# Release 2.0 has fill in every free site. Fill is taken out around each new cell, every other cell is locked while
# the new ones are legalized, and the fill that the new cells do not cover goes back as it was. A cell that lands on
# held wiring gets a placement blockage over that place and is legalized again. The gaps that are left, and those of
# the removed cells, get new fill.
set legalize_rounds 30

proc take_fill {cell rows} {
  global fill_rows taken
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$cell getBBox]
  set margin [expr {2 * [$box getDX] + $rows * $units}]
  set left [expr {[$box xMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set low [expr {[$box yMin] - $rows * $row_height}]
  set high [expr {[$box yMax] + $rows * $row_height}]
  dict for {y fills} $fill_rows {
    if {$y < $low || $y >= $high} continue
    foreach fill $fills {
      lassign $fill inst name xmin xmax
      if {$xmax <= $left || $xmin >= $right || [dict exists $taken $name]} continue
      dict set taken $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] $xmin $y $xmax [expr {$y + [[$inst getMaster] getHeight]}]]
      odb::dbInst_destroy $inst
    }
  }
}

# Detailed placement of the given cells alone
proc place_only {cells} {
  set free {}
  foreach cell $cells {
    dict set free [$cell getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "legalizing the new cells failed: $message"
  }
}

proc legalize {cells targets} {
  global fill_cells move_limit_um legalize_rounds fill_rows taken base_cells
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set fill_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list $inst [$inst getName] [$box xMin] [$box xMax]]
  }
  set taken {}
  foreach cell $cells {
    take_fill $cell 2
  }

  # Nets of the new cells, which are all routed again
  set own_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own_nets [[$iterm getNet] getId] 1
      }
    }
  }

  set moving $cells
  set blockages {}
  for {set round 1} {1} {incr round} {
    place_only $moving
    set problems {}
    foreach cell $moving {
      set problem [placement_problem $cell $own_nets]
      if {$problem ne ""} {
        dict set problems $cell $problem
      }
    }
    if {![dict size $problems]} break
    if {$round == $legalize_rounds} {
      error "new cells still on held wiring after $round rounds: [lmap {cell problem} $problems {list [$cell getName] $problem}]"
    }
    dict for {cell problem} $problems {
      set box [$cell getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      take_fill $cell [expr {2 + $round}]
    }
    set moving [dict keys $problems]
    puts "Legalization round $round: [llength $moving] cells on held wiring, for example\
      [[lindex $moving 0] getName] ([dict get $problems [lindex $moving 0]])"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }

  set moves {}
  set far {}
  foreach cell $cells {
    lassign [placed_centre $cell] x y
    lassign [dict get $targets [$cell getName]] target_x target_y
    set move [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($units)}]
    lappend moves [list [$cell getName] [[$cell getMaster] getName] $target_x $target_y $x $y $move]
    if {$move > $move_limit_um} {
      lappend far [format "%s %.1f um" [$cell getName] $move]
    }
  }
  if {[llength $far]} {
    error "new cells legalized more than $move_limit_um um from their targets: $far"
  }

  # Fill that no new cell covers goes back with its name
  set cell_rows {}
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend cell_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set covered 0
  dict for {name fill} $taken {
    lassign $fill master location orient status xmin ymin xmax ymax
    set overlap 0
    dict for {y boxes} $cell_rows {
      foreach box $boxes {
        lassign $box cell_xmin cell_xmax cell_ymax
        if {$cell_xmin < $xmax && $xmin < $cell_xmax && $y < $ymax && $ymin < $cell_ymax} {
          set overlap 1
        }
      }
    }
    if {$overlap} {
      incr covered
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }

  # filler_placement fills by the placer's view from its last run, which lacks the fill put back since, so the
  # placer first runs again with every cell locked
  place_only {}
  filler_placement -prefix ECO_FILLER_ $fill_cells
  puts "Legalized [llength $cells] new cells in $round rounds: [dict size $taken] fill cells taken out around them,\
    $covered of them left out where the new cells lie"
  return $moves
}

report_step "Legal placement"
set moves [legalize $new_cells $targets]

# Sizing and buffering of the patch alone
# Every release 2.0 instance is held, and every release 2.0 net whose pins are as they were, so the resizer can only
# size the patch's cells and buffer the nets that the patch made or changed. A release 2.0 net that gained the
# patch's loads is buffered with them: held in a first version, such nets came out of routing with a slew of 354 ps
# against the limit of 320, and a new scan link that joined one could take no hold buffer (-14.1 ps at FF).
report_step "Timing repair"
set held {}
set free_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# Loads on a held cell pin stop the resizer from buffering (RSZ-3006), so a release 2.0 net with loads of its own
# stays held even where the patch added loads; those whose new loads overload them get a buffer of their own below.
proc base_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::base_cells [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}
proc new_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::base_cells [[$iterm getInst] getName]]} continue
    set iterm
  }]
}
set loaded_held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $base_nets $name] && ([dict get $base_nets $name] eq [net_pins $net] || [base_loads $net])} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
    if {[llength [new_loads $net]]} {
      lappend loaded_held $net
    }
  } else {
    lappend free_nets $name
  }
}
set_stage_parasitics
set_dont_use $dont_use_cells
read_flow_constraints $flow_sdc $scan_enable
estimate_parasitics -placement

# The patch's nets are routed around release 2.0's held wiring, so their wires come out longer than placement
# estimates: in a first version, paths that met at placement by under 1 ps read 63 ps more data delay once routed
# and extracted. The repair sees the patch's wire delays derated by a quarter, late and early, and keeps margins of
# its own on top.
set patch_wire_derate 0.25
set patch_setup_margin_ps 10
set patch_hold_margin_ps 25
set free_names {}
foreach name $free_nets {
  dict set free_names $name 1
}
set sta_nets {}
set free_sta_nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  dict set sta_nets [$db_net getId] $net
  if {[dict exists $free_names [$db_net getName]]} {
    lappend free_sta_nets $net
  }
}
puts "Repair: [llength $free_nets] nets free to the resizer, [llength $free_sta_nets] found by the timer"
set_timing_derate -late -net_delay [expr {1 + $patch_wire_derate}] $free_sta_nets
set_timing_derate -early -net_delay [expr {1 - $patch_wire_derate}] $free_sta_nets

proc new_cell_pins {} {
  set cells [lmap cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $::base_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set cell
  }]
  return [get_pins -of_objects $cells -filter "direction == output"]
}
proc report_new_paths {reports title} {
  set pins [new_cell_pins]
  set out [open $reports/new_paths_$title.txt w]
  foreach {scene side} {ss max ff min} {
    puts $out "== $side paths through the new cells at $scene, $title"
    puts $out [sta::redirect_string_begin; report_checks -scenes $scene -path_delay $side -through $pins \
      -group_path_count 20 -endpoint_path_count 1 -format end; sta::redirect_string_end]
    puts $out [sta::redirect_string_begin; report_checks -scenes $scene -path_delay $side -through $pins \
      -fields {slew capacitance fanout} -digits 1; sta::redirect_string_end]
  }
  close $out
}
report_new_paths $reports before_repair

# As the flow's repair_stage_timing, less the moves that put a pin onto another net: swapping a new cell's inputs,
# cloning it or taking out a new buffer can join a held net, which stops the resizer (ODB-0373, seen on a trial
# patch with pin swaps).
repair_design -slew_margin 15 -cap_margin 15

# A held net whose slew, with the patch's loads on it, passes the repair's own 85% of the 320 ps limit: its new
# loads move to a buffer beside its driver, whose output net is the patch's to repair. In a first version, with
# every release 2.0 net held, release 2.0's count register drove the repeat test's new loads at 354 ps once routed.
set isolated 0
set slowest 0
set slew_limit_ps [expr {0.85 * 320}]
foreach net $loaded_held {
  if {![dict exists $sta_nets [$net getId]]} {
    error "held net [$net getName] is not found by the timer"
  }
  set worst 0
  foreach pin [get_pins -of_objects [dict get $sta_nets [$net getId]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set slowest [expr {max($slowest, $worst)}]
  if {$worst <= $slew_limit_ps} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "held net [$net getName] has no driver"
  }
  incr isolated
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco_isolate_$isolated]
  set output [odb::dbNet_create $block eco_isolate_${isolated}_net]
  $net setDoNotTouch 0
  foreach iterm [new_loads $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  [$buffer findITerm Y] connect $output
  lassign [pin_point $driver] x y
  place_at $buffer $x $y
  dict set targets [$buffer getName] [list $x $y]
  lappend new_cells $buffer
  puts [format "Isolated the new loads of %s (%.0f ps) behind %s" [$net getName] $worst [$buffer getName]]
}
puts "Isolation buffers: $isolated of [llength $loaded_held] held nets with new loads, slowest slew $slowest ps"
# Slews are read in the SDC's picoseconds; a worst slew under one would mean another unit, and no net isolated
if {[llength $loaded_held] && $slowest < 1} {
  error "the held nets' slews read at most $slowest, not in picoseconds"
}
if {$isolated} {
  set_timing_derate -late -net_delay [expr {1 + $patch_wire_derate}] [get_nets eco_isolate_*]
  set_timing_derate -early -net_delay [expr {1 - $patch_wire_derate}] [get_nets eco_isolate_*]
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 15
}
repair_timing -setup -setup_margin $patch_setup_margin_ps -repair_tns 100 -max_passes 10000 -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $patch_hold_margin_ps -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
foreach item $held {
  $item setDoNotTouch 0
}

set added [lmap inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $targets [$inst getName]]} {
    lassign [placed_centre $inst] x y
    dict set targets [$inst getName] [list $x $y]
  }
  set inst
}]
set moves [legalize $added $targets]
estimate_parasitics -placement
report_new_paths $reports after_repair

# Patch nets: every net whose pins changed, with its old wires and guides taken off
report_step "Patch nets"
global_connect
set patch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [net_pins $net]} continue
  lappend patch_nets $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set gone 0
foreach name [dict keys $base_nets] {
  if {[$block findNet $name] eq "NULL"} {
    lappend patch_nets $name
    incr gone
  }
}
set out [open $::env(ECO_PATCH_NETS) w]
puts $out [join [lsort $patch_nets] "\n"]
close $out

# Checks and figures
report_step "Checks"
check_placement
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  if {[dict exists $base_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" &&
      [dict get $base_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "release 2.0 cell [$inst getName] was moved or resized"
  }
}
set fill_removed 0
set fill_added 0
set cells_added 0
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {[dict exists $base_cells $name]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_added
  } else {
    incr cells_added
  }
}
dict for {name cell} $base_cells {
  if {![dict exists $seen $name] && [string match FILLER* [lindex $cell 0]]} {
    incr fill_removed
  }
}

set out [open $reports/new_cells.txt w]
puts $out [format "%-48s %-24s %10s %10s %10s %10s %8s" cell master target_x target_y x y move_um]
foreach move $moves {
  lassign $move name master target_x target_y x y distance
  puts $out [format "%-48s %-24s %10.3f %10.3f %10.3f %10.3f %8.2f" $name $master [expr {$target_x / double($units)}] \
    [expr {$target_y / double($units)}] [expr {$x / double($units)}] [expr {$y / double($units)}] $distance]
}
puts $out ""
puts $out [join $insertions "\n"]
close $out

set out [open $reports/figures.txt w]
foreach {key value} [list cells_added $cells_added cells_removed [llength $removed] fill_removed $fill_removed \
    fill_added $fill_added patch_nets [llength $patch_nets] patch_nets_removed $gone flops_added [llength $new_flops] \
    isolation_buffers $isolated scan_crossings $crossings] {
  puts [format "%-20s %s" $key $value]
  puts $out "$key $value"
}
close $out

save_stage $::env(ECO_PATCHED_DATABASE)
