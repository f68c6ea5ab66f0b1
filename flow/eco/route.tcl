# ECO route: the patch nets alone, in a scratch copy in which every other net's wiring is fixed special wiring

source [file dirname [info script]]/../lib/back_end.tcl
source [file dirname [info script]]/wiring.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

read_db $::env(ECO_PATCHED_DATABASE)
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Patch nets that still exist and join two pins or more
set file [open $::env(ECO_PATCH_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
  error "$::env(ECO_PATCH_NETS) lists no net"
}
set patch {}
set to_route {}
foreach name $names {
  dict set patch $name 1
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    error "patch net $name still has its wires"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend to_route $net
  }
}

# Nets that an earlier session found in the way: their wires go, and they are routed with the patch
set released {}
if {[file exists $::env(ECO_RELEASED_NETS)]} {
  set file [open $::env(ECO_RELEASED_NETS)]
  set released [split [string trim [read $file]] "\n"]
  close $file
}
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $patch $name] || [$net getWire] eq "NULL"} {
    error "released net $name is not a routed net outside the patch"
  }
  odb::dbWire_destroy [$net getWire]
  dict set patch $name 1
  lappend to_route $net
}
puts "Released by earlier sessions: [llength $released] nets"

# Wiring that earlier sessions routed away from their markers is kept: it is held below like any other net's, and
# the splice takes it from the session that routed it
set kept {}
if {[file exists $::env(ECO_KEPT_WIRING)]} {
  set file [open $::env(ECO_KEPT_WIRING)]
  # One box a line: net, session, layer and corners, split on spaces since net names can hold backslashes
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line " "] name session layer x1 y1 x2 y2
    if {![dict exists $patch $name]} {
      error "kept net $name is neither a patch net nor released"
    }
    dict lappend kept $name [list $session $layer $x1 $y1 $x2 $y2]
  }
  close $file
}
set to_route [lmap net $to_route {
  if {[dict exists $kept [$net getName]]} continue
  set net
}]
puts "Patch nets: [llength $names] listed, [dict size $kept] kept from earlier sessions, [llength $to_route] to route"

# Global route of the patch nets
# The global router counts the other nets' routed wires against its capacity but not special wiring, so it runs
# before those nets are held, and the patch nets' guides avoid the tracks that the block already fills. The detailed
# router computes pin access itself, so it is not run ahead of the global route.
report_step "Global route"
set_stage_routing_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Held wiring
# Each other net gets its shapes as special wiring, so both routers see them as fixed metal of that net and route
# nothing else. Their global routing guides from release 2.0 go too, since the detailed router reads the guides of
# special nets as well.
proc hold_wiring {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
  }
  $net setSpecial
  $net clearGuides
  odb::dbWire_destroy $wire
  return [llength [$special getWires]]
}

report_step "Held wiring"
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      error "net [$net getName] has no wires and is not a patch net"
    }
    continue
  }
  incr shapes [hold_wiring $net]
  incr held
}
puts "Held as special wiring: $held nets, $shapes shapes"

set tech [ord::get_db_tech]
dict for {name boxes} $kept {
  set net [$block findNet $name]
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box - layer x1 y1 x2 y2
    odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  $net setSpecial
  $net clearGuides
}
puts "Kept patch wiring held: [dict size $kept] nets"

# Pin access from scratch
# Release 2.0's access points cover its own cells only, and the router's write-back of access points then crashed on
# the new cells (SIGSEGV in dbITerm::setAccessPoint). Every cell's access is dropped, so the router computes it anew.
set slots 0
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < $slots} {incr slot} {
        $mpin clearPinAccess $slot
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# Route
# A new cell sits under held wiring, and the few access points that the router keeps for a pin by default can all
# lie on one blocked M2 track (the first test route was left with a short into an XOR2's B pin so). More access
# points a pin let it find the free tracks.
report_step "Detailed route"
set access_points 8
set end_iteration 10
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -min_access_points $access_points \
  -droute_end_iter $end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# The held nets and the kept wiring are special here, so the antenna check sees this session's routed nets alone
set antenna_nets [check_antennas -report_file $reports/antennas.txt]

# Held nets in the way
# A marker that the router cannot clear is a patch pin boxed in by a held net's wires. Such a net is released, as
# the flow's own ECO stage does after DRT-1231: the session adds it to the list and stops, and the next session
# routes it with the patch. The patch nets that a marker names or touches are routed again there too, and the rest
# of this session's wiring is kept, so the next session routes only around the markers.
if {$violations} {
  save_stage $::env(ECO_SESSION_DATABASE)
  set file [open $reports/route_drc.rpt]
  set report [read $file]
  close $file
  set found {}
  set redo {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[dict exists $patch $name]} {
        dict set redo $name 1
        continue
      }
      if {![$net isSpecial] || $name in $found} continue
      lappend found $name
    }
  }

  # Nets that break the antenna rules are routed again too
  if {$antenna_nets} {
    foreach net $to_route {
      if {[$net getWire] ne "NULL" && [check_antennas -net [$net getName]]} {
        dict set redo [$net getName] 1
      }
    }
    puts "Patch nets routed again for the antenna rules: $antenna_nets"
  }

  # Marker boxes widened by 0.1 um, in buckets of 2 um
  set units [$block getDbUnitsPerMicron]
  set margin [expr {round(0.1 * $units)}]
  set step [expr {2 * $units}]
  set buckets {}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline \
      {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $report] {
    set box [list $layer {*}[lmap value [list $x1 $y1] {expr {round($value * $units) - $margin}}] \
      {*}[lmap value [list $x2 $y2] {expr {round($value * $units) + $margin}}]]
    if {[lindex $box 3] - [lindex $box 1] > $step || [lindex $box 4] - [lindex $box 2] > $step} {
      error "marker box $box is wider than the search step"
    }
    dict lappend buckets [expr {[lindex $box 1] / $step}],[expr {[lindex $box 2] / $step}] $box
  }
  if {![dict size $buckets]} {
    error "no marker box read from $reports/route_drc.rpt"
  }
  proc near_marker {layer x1 y1 x2 y2} {
    upvar buckets buckets step step
    for {set i [expr {($x1 - $step) / $step}]} {$i <= $x2 / $step} {incr i} {
      for {set j [expr {($y1 - $step) / $step}]} {$j <= $y2 / $step} {incr j} {
        if {![dict exists $buckets $i,$j]} continue
        foreach box [dict get $buckets $i,$j] {
          lassign $box box_layer bx1 by1 bx2 by2
          if {$box_layer eq $layer && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
          }
        }
      }
    }
    return 0
  }

  # Held nets beside a marker go from the second session on: markers left after a release sat in the few spots
  # where the router needs room, and there the next session met the next held net, one a session. Patch wiring
  # beside a marker is routed again from the first session on.
  set beside 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND CLOCK} || $name in $found || [dict exists $redo $name]} continue
    set is_patch [dict exists $patch $name]
    if {!$is_patch && (![$net isSpecial] || ![llength $released])} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "segment"} {
          lappend boxes [list [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
        }
      }
    }
    foreach box $boxes {
      if {[near_marker {*}$box]} {
        if {$is_patch} {
          dict set redo $name 1
        } else {
          lappend found $name
          incr beside
        }
        break
      }
    }
  }
  puts "Held nets beside the markers: $beside"

  # Kept wiring: the earlier sessions' away from the markers, and this session's routed nets that no marker reaches
  set session $::env(ECO_SESSION)
  set file [open $::env(ECO_KEPT_WIRING) w]
  set kept_nets 0
  dict for {name boxes} $kept {
    if {[dict exists $redo $name]} continue
    foreach box $boxes {
      puts $file [join [list $name {*}$box] " "]
    }
    incr kept_nets
  }
  foreach net $to_route {
    set name [$net getName]
    if {[dict exists $redo $name] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "segment"} {
        puts $file [join [list $name $session [[lindex $shape 1] getName] {*}[lrange $shape 2 end]] " "]
      } else {
        foreach box [via_boxes {*}[lrange $shape 1 end]] {
          puts $file [join [list $name $session [[lindex $box 0] getName] {*}[lrange $box 1 end]] " "]
        }
      }
    }
    incr kept_nets
  }
  close $file
  puts "Patch nets kept: $kept_nets, routed again: [dict size $redo]"

  set file [open $::env(ECO_RELEASED_NETS) w]
  foreach name [concat $released $found] {
    puts $file $name
  }
  close $file
  error "the patch nets' route leaves $violations violations, see $reports/route_drc.rpt;\
    [dict size $redo] patch nets to route again and [llength $found] held nets released for the next session"
}
set file [open $::env(ECO_RELEASED_NETS) w]
foreach name $released {
  puts $file $name
}
close $file
puts "Held nets released: [llength $released]"

if {$antenna_nets} {
  error "$antenna_nets patch nets break the antenna rules, see $reports/antennas.txt"
}

set unrouted [lmap net $to_route {if {[$net getWire] ne "NULL"} continue; $net getName}]
if {[llength $unrouted]} {
  error "[llength $unrouted] patch nets have no wires, among them [lrange $unrouted 0 4]"
}

save_stage $::env(ECO_ROUTED_DATABASE)
