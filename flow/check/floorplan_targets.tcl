# Floorplan and scan targets held against a placed database and the flow's settings

source [file dirname [info script]]/../lib/common.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
open_stage $::env(DATABASE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Outline and utilization
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - $die_aspect) > 0.01 * $die_aspect} {
  fail [format "die aspect %.4f, not %.2f" $aspect $die_aspect]
}
set property [odb::dbDoubleProperty_find $block utilization_at_global_placement]
if {$property eq "NULL"} {
  fail "no utilization recorded at the start of global placement"
} else {
  set utilization [$property getValue]
  if {abs($utilization - $target_utilization) > 0.005} {
    fail [format "utilization at global placement %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
  puts [format "Utilization at the start of global placement: %.2f%%" [expr {100 * $utilization}]]
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Banks: west column mirrored at the core's west edge, east column unmirrored at its east edge, two at the top and
# two at the bottom of each, each with its halo
set site [expr {round(0.054 * $units)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {^u_bank_([0-7])\.} [$inst getName] -> bank]} {
    fail "SRAM [$inst getName] belongs to no bank"
    continue
  }
  dict set banks $bank $inst
  set box [$inst getBBox]
  if {$bank < 4} {
    set orientation MY
    set edge_gap [expr {[$box xMin] - [$core xMin]}]
  } else {
    set orientation R0
    set edge_gap [expr {[$core xMax] - [$box xMax]}]
  }
  if {[$inst getOrient] ne $orientation} {
    fail "u_bank_$bank SRAM is [$inst getOrient], not $orientation"
  }
  if {$edge_gap < 0 || $edge_gap >= $site} {
    fail "u_bank_$bank SRAM is [um $edge_gap] um from its edge of the core"
  }
  set top_half [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
  if {$top_half != ($bank % 4 < 2)} {
    fail "u_bank_$bank SRAM is in the wrong half of its column"
  }
  set halo [$inst getHalo]
  set want [expr {round($macro_halo * $units)}]
  if {$halo eq "NULL" || [$halo xMin] != $want || [$halo yMin] != $want || [$halo xMax] != $want || [$halo yMax] != $want} {
    fail "u_bank_$bank SRAM lacks its $macro_halo um halo"
  }
}
if {[dict size $banks] != 8} {
  fail "[dict size $banks] bank SRAMs, not 8"
}

# Keep-outs: no row and no cell within a bank's halo
set keepouts {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $units)}]
  lappend keepouts [list $bank [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepout} {
  lassign $keepout bank x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set rows_inside 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    incr rows_inside [overlaps [$row getBBox] $keepout]
  }
}
if {$rows_inside} {
  fail "$rows_inside rows inside bank halos"
}
# Cells count once they are legal; before detailed placement the missing rows are the keep-out
set legalized [odb::dbBoolProperty_find $block legalized]
set intruders 0
foreach inst [expr {$legalized ne "NULL" ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside bank halos"
}

# Ports: ingest, clock and reset on the west side between the bank pairs, egress and completion on the east side
# between them, scan on the south side
set gap_bottom [$core yMin]
set gap_top [$core yMax]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {$bank % 4 == 2} {
    set gap_bottom [expr {max($gap_bottom, [$box yMax])}]
  }
  if {$bank % 4 == 1} {
    set gap_top [expr {min($gap_top, [$box yMin])}]
  }
}
set sides {
  west  {s_axis_* clk rst_n}
  east  {m_axis_* cpl_*}
  south {scan_*}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $side {
    west {set placed [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $gap_bottom && [$box yMax] <= $gap_top}]}
    east {set placed [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $gap_bottom && [$box yMax] <= $gap_top}]}
    south {set placed [expr {[$box yMin] == [$die yMin]}]}
  }
  if {!$placed} {
    fail "port $name is not on the $side side where the floorplan puts it"
  }
}

# Routing layers: signals up to M7, and only the supplies above
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
if {$top_signal ne "M7" || [$block getMaxRoutingLayer] != $top_level} {
  fail "signal routing ends at level [$block getMaxRoutingLayer] ($signal_layers), not M7"
}
# The routed wires' layers are signoff's routing check (top_layer); here only the settings and the pins are held.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin above $top_signal"
      }
    }
  }
}

# Scan: every flip-flop is a scan flip-flop enabled by the scan enable port, in exactly one of the balanced chains,
# and every chain is non-inverting from scan_in to scan_out
# Load pins reached from a net through buffers and inverters: {instance pin inversions} for a cell pin,
# {port name inversions} for an output port
proc loads_through_buffers {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      # The kit's hold buffers (HB) are buffers too, and hold repair puts them into the chains
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName] $inversions]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
  }
  return $loads
}

set enabled {}
foreach load [loads_through_buffers [[$block findBTerm $scan_enable] getNet]] {
  lassign $load inst pin inversions
  if {$inst ne "port" && $pin eq "SE" && $inversions % 2 == 0} {
    dict set enabled [$inst getName] 1
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "flip-flop [$inst getName] ($master) is not a scan flip-flop"
  }
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] -1
    if {![dict exists $enabled [$inst getName]]} {
      fail "scan enable of [$inst getName] is not driven by $scan_enable"
    }
  }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set ended 0
  while {!$ended} {
    set next [lmap load [loads_through_buffers $net] {
      lassign $load inst pin extra
      if {$inst ne "port" && $pin ne "SI" || $inst eq "port" && ![string match $scan_out* $pin]} continue
      set load
    }]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length flip-flops"
      break
    }
    lassign [lindex $next 0] inst pin extra
    set inversions [expr {$inversions + $extra}]
    if {$inst eq "port"} {
      if {$pin ne "$scan_out\[$chain\]"} {
        fail "chain $chain ends at $pin"
      }
      set ended 1
    } else {
      set name [$inst getName]
      if {[dict get $scan_flops $name] >= 0} {
        fail "flip-flop $name is in chains [dict get $scan_flops $name] and $chain"
        break
      }
      dict set scan_flops $name $chain
      incr length
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$ended && $inversions % 2} {
    fail "chain $chain inverts from scan_in to scan_out"
  }
  lappend lengths $length
}
set unchained [llength [lmap {name chain} $scan_flops {if {$chain >= 0} continue; set name}]]
if {$unchained} {
  fail "$unchained scan flip-flops are in no chain"
}
if {[llength $lengths] != $scan_chains || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths are not balanced: $lengths"
}
puts "Scan: [dict size $scan_flops] flip-flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

if {[llength $failures]} {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check: all targets held"
