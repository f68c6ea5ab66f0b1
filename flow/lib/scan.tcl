# Scan insertion by odb: flip-flop swap before placement, stitching by location after it

# DFFHQNxN becomes SDFHxN of the same flavour, with its enable on the scan enable port.
# OpenROAD's scan_replace fails on ASAP7 and swapMaster refuses a master with more pins, so each flop is rebuilt.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[LR])$} [[$inst getMaster] getName] -> suffix]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc placed_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list into parts whose lengths differ by at most one
proc split_evenly {items parts} {
  set groups {}
  set start 0
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    lappend groups [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# Order a region's flops as a serpentine over an even number of vertical strips, so that the chain starts
# and ends at the region's bottom edge. The strip count makes the step along a strip about its width.
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(2, 2 * round(sqrt(double([llength $flops]) * $width / $height) / 2))}]
  set order {}
  set strip 0
  foreach group [split_evenly [lsort -integer -index 1 $flops] $strips] {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer -index 2 $direction $group]
    incr strip
  }
  return $order
}

# A port buffer goes at the port, so that the long wire to the chain lies inside, where repair can buffer it
proc port_location {port} {
  set pin [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc add_placed_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch every scan flip-flop into balanced chains by location: a grid of regions with equal flop counts, one chain
# each. SDFH has only QN, so every stage inverts. A chain of odd length ends in an inverter, which makes each chain
# non-inverting from scan_in to scan_out.
proc stitch_scan_chains {chain_count scan_in scan_out chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[placed_centre $inst]]
    }
  }
  set columns [expr {int(sqrt($chain_count))}]
  set rows [expr {$chain_count / $columns}]
  set regions {}
  foreach column [split_evenly [lsort -integer -index 1 $flops] $columns] {
    lappend regions {*}[split_evenly [lsort -integer -index 2 $column] $rows]
  }

  set file [open $chain_file w]
  set chain 0
  foreach region $regions {
    set order [lmap flop [serpentine $region] {lindex $flop 0}]

    set port [$block findBTerm "$scan_in\[$chain\]"]
    set input_net [$port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $port connect $input_net
    }
    lassign [port_location $port] x y
    set buffer [add_placed_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain $x $y]
    [$buffer findITerm A] connect $input_net
    set shift_net [odb::dbNet_create $block scan_chain_${chain}_in]
    [$buffer findITerm Y] connect $shift_net

    foreach flop $order {
      [$flop findITerm SI] connect $shift_net
      set shift_net [[$flop findITerm QN] getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block [$flop getName]_shift]
        [$flop findITerm QN] connect $shift_net
      }
    }

    set length [llength $order]
    set end_master [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set port [$block findBTerm "$scan_out\[$chain\]"]
    lassign [port_location $port] x y
    set end_cell [add_placed_cell $end_master scan_out_driver_$chain $x $y]
    [$end_cell findITerm A] connect $shift_net
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      remove_dead_drivers $old_net
    }
    set output_net [odb::dbNet_create $block scan_chain_${chain}_out]
    [$end_cell findITerm Y] connect $output_net
    $port connect $output_net

    puts $file "chain $chain $scan_in\[$chain\] $scan_out\[$chain\] length $length end [expr {$length % 2 ? "inverter" : "buffer"}]"
    foreach flop $order {
      puts $file "  [$flop getName]"
    }
    incr chain
  }
  close $file
  return [lmap region $regions {llength $region}]
}

# The RTL ties scan_out low, and the floorplan put a port buffer between the tie cell and the port. Once the port is
# rewired, that buffer and the tie cell behind it drive nothing, and they go with their nets: left in, their net
# would keep the port's name and join the port again in a written netlist, as a second driver.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} return
  set inst [lindex $drivers 0]
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Split points {object x y} in two along the longer side of their spread until each part holds at most size points
proc bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# The scan enable reaches every scan flip-flop and clock gate, over 20,000 pins, which the resizer's own repair takes
# far too long to buffer. It gets a tree by location instead: buffers at the centres of groups of at most fanout pins,
# level by level, until the driver sees at most fanout buffers.
proc buffer_scan_enable {net master fanout} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list $iterm {*}[placed_centre [$iterm getInst]]]
  }
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set drivers {}
    foreach group [bisect $loads $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set name scan_enable_tree_${level}_[incr count]
      set buffer [add_placed_cell $master $name $x $y]
      # A net may not share an instance's name in Verilog
      set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set loads $drivers
    incr level
  }
  return $count
}
