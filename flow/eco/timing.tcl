# ECO timing repair: threshold swaps in place, timed on the routed patch's own extraction
# New wiring beside release 2.0's nets adds coupling that the apply stage's estimate cannot see. Only swaps between
# flavours of one size are made here: they keep every cell's footprint, place and wiring, so the SPEF stays valid
# and no frozen cell moves.

source [file dirname [info script]]/../lib/back_end.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_corners_stage $::env(ECO_SPLICED_DATABASE) {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -corner ss $::env(ECO_SPLICED_SPEF)
read_spef -corner ff $::env(ECO_SPLICED_SPEF)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Faster flavour of the same size: R to L, L to SL
proc faster_master {master} {
  global db
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
  } elseif {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
  } else {
    return NULL
  }
  set found [$db findMaster $faster]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return NULL
  }
  return $found
}

proc placements {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

proc slew_violators {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

proc report_figures {title} {
  global reports
  set slews [slew_violators $::slew_target]
  set line [format "%s: setup %.1f ps (SS), negative sum %.1f ps, hold %.1f ps (FF), %d input pins above %.0f ps" \
    $title [worst_slack_at ss max] [negative_slack_sum_at ss max] [worst_slack_at ff min] [llength $slews] $::slew_target]
  puts $line
  return $line
}

# Targets
# Sign-off's setup and slew limits with a margin for its own extraction; the Liberty limit is 320 ps at SS.
set setup_margin 5.0
set slew_target 310.0
set hold_floor 3.0

report_step "Before"
set before [placements]
set summary [list [report_figures before]]
set hold_before [worst_slack_at ff min]

# Setup: every cell on each path under the margin goes one flavour faster, a round at a time
# The resizer's own threshold swap (repair_timing -sequence vt_swap) crashed here in the global router's callback.
proc swap_faster {inst} {
  set faster [faster_master [$inst getMaster]]
  if {$faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  return 1
}

report_step "Setup swaps"
set max_rounds 4
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -scenes ss -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $ends]} break
  set swaps 0
  set seen {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[[$inst getMaster] isBlock]} continue
      incr swaps [swap_faster $inst]
    }
  }
  puts [format "Round %d: %d endpoints under %.1f ps, %d cells swapped" $round [llength $ends] $setup_margin $swaps]
  if {!$swaps} break
}
lappend summary [report_figures "after setup swaps"]

# Slew: each over-limit input's driver goes one flavour faster, while any is left
report_step "Slew swaps"
for {set round 1} {$round <= 2} {incr round} {
  set violators [slew_violators $slew_target]
  if {![llength $violators]} break
  set drivers {}
  foreach item $violators {
    lassign $item pin_name slew
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver {}
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "No cell drives $pin_name ([format %.1f $slew] ps)"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $drivers [$inst getName]]} continue
    dict set drivers [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![swap_faster $inst]} {
      puts "No faster flavour of $master for $pin_name ([format %.1f $slew] ps)"
      continue
    }
    puts [format "%s at %.1f ps: %s from %s to %s" $pin_name $slew [$inst getName] $master [[$inst getMaster] getName]]
  }
}
lappend summary [report_figures "after slew swaps"]

# Checks: nothing moved, added or removed, and hold no worse than the floor
set after [placements]
if {[dict size $after] != [dict size $before]} {
  error "the cell count changed from [dict size $before] to [dict size $after]"
}
set resized {}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    error "new cell $name"
  }
  lassign [dict get $before $name] x y orient master
  lassign $place new_x new_y new_orient new_master
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    error "cell $name moved"
  }
  if {$master ne $new_master} {
    lappend resized "$name $master $new_master"
  }
}
set hold [worst_slack_at ff min]
if {$hold < min($hold_floor, $hold_before)} {
  error [format "hold at FF fell to %.1f ps from %.1f" $hold $hold_before]
}
set slews [slew_violators 320.0]
if {[llength $slews]} {
  error "[llength $slews] input pins stay above 320 ps, among them [lrange $slews 0 2]"
}

set out [open $reports/resized_cells.txt w]
foreach line $resized {
  puts $out $line
}
close $out
set out [open $reports/timing_repair.txt w]
foreach line $summary {
  puts $out $line
}
puts $out "cells swapped to a faster flavour: [llength $resized]"
close $out
puts "Cells swapped to a faster flavour: [llength $resized] (list in $reports/resized_cells.txt)"

save_stage $::env(ECO_DATABASE)
