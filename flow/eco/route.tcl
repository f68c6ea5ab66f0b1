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
puts "Patch nets: [llength $names] listed, [llength $to_route] to route"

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

# Held nets in the way
# A marker that the router cannot clear is a patch pin boxed in by a held net's wires. Such a net is released, as
# the flow's own ECO stage does after DRT-1231: the session adds it to the list and stops, and the next session
# routes it with the patch from the start.
if {$violations} {
  set file [open $reports/route_drc.rpt]
  set report [read $file]
  close $file
  set found {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial] || [dict exists $patch $name] || $name in $found} continue
      lappend found $name
    }
  }

  # From the second session on, the held nets beside each marker go too. Markers left after a release sat in the
  # few spots where the router needs room, and there the next session met the next held net, one a session.
  if {[llength $released]} {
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
    set beside 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $patch $name] || $name in $found} {
        continue
      }
      set hit 0
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} continue
          set layer [[$shape getTechLayer] getName]
          set x1 [$shape xMin]
          set y1 [$shape yMin]
          set x2 [$shape xMax]
          set y2 [$shape yMax]
          for {set i [expr {($x1 - $step) / $step}]} {$i <= $x2 / $step && !$hit} {incr i} {
            for {set j [expr {($y1 - $step) / $step}]} {$j <= $y2 / $step && !$hit} {incr j} {
              if {![dict exists $buckets $i,$j]} continue
              foreach box [dict get $buckets $i,$j] {
                lassign $box box_layer bx1 by1 bx2 by2
                if {$box_layer eq $layer && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                  set hit 1
                }
              }
            }
          }
          if {$hit} break
        }
        if {$hit} break
      }
      if {$hit} {
        lappend found $name
        incr beside
      }
    }
    puts "Held nets beside the markers: $beside"
  }

  set file [open $::env(ECO_RELEASED_NETS) w]
  foreach name [concat $released $found] {
    puts $file $name
  }
  close $file
  error "the patch nets' route leaves $violations violations, see $reports/route_drc.rpt;\
    [llength $found] held nets released for the next session"
}
set file [open $::env(ECO_RELEASED_NETS) w]
foreach name $released {
  puts $file $name
}
close $file
puts "Held nets released: [llength $released]"

# The held nets are special here, so the antenna check sees the patch nets alone
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
if {$antenna_nets} {
  error "$antenna_nets patch nets break the antenna rules, see $reports/antennas.txt"
}
set unrouted [lmap net $to_route {if {[$net getWire] ne "NULL"} continue; $net getName}]
if {[llength $unrouted]} {
  error "[llength $unrouted] patch nets have no wires, among them [lrange $unrouted 0 4]"
}

save_stage $::env(ECO_ROUTED_DATABASE)
