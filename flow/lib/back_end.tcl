# Back-end sessions: corners, parasitics, constraints and the figures each stage reports

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/paths.tcl

# Fill cells in every flavour, since the placer matches a gap's threshold implant
# They go in after detailed routing and have nothing but their rails, so no wire can clash with them. Decap cells
# carry M1 of their own and are left out.
set fill_cells {}
foreach size {FILLER FILLERxp5} {
  foreach flavour $threshold_flavours {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}

# Open a stage database with one timing corner per Liberty corner (SS, TT, FF)
# The SRAM has a typical view only, which serves every corner under the SDC's wider derate. The FF views of a few
# SIMPLE cells carry an extra non-unate arc that the SS views lack (STA-1111), and the SRAM view is read once per
# corner (STA-1140); both warnings are expected.
proc open_corners_stage {database corners} {
  global platform_dir sram_lib
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    foreach lib [cell_liberty $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
    read_liberty -corner [string tolower $corner] $sram_lib
  }
  read_db $database
}

# Estimated parasitics, with clock nets on M5 as the tree is routed
proc set_stage_parasitics {} {
  set_wire_parasitics
  set_wire_rc -clock -layer M5
}

# Constraints once the tree is built: propagated clocks and port budgets from the mean arrival
# The flow leaves the scan enable free so that hold repair covers the shift paths too; held at 1 as in shift mode,
# it would stop the clock at every gate in OpenSTA. The enable is static in functional mode and has 5 ns in shift
# mode, so its setup at the functional period is not repaired.
proc read_flow_constraints {sdc scan_enable} {
  set ::clock_tree_built 1
  read_constraints $sdc
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -setup -from [get_ports $scan_enable]
}

# Routing layers: the block's signal layers, and the clock layers that the tree stage stored with the block
proc set_stage_routing_layers {} {
  global signal_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
  set highest [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
  set_routing_layers -signal $signal_layers -clock $lowest-$highest
}

proc worst_slack_at {corner side} {
  set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $side path is timed at corner $corner"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc negative_slack_sum_at {corner side} {
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  return $total
}

# Cell counts without fill, taps and macros; SLVT cells end in _SL
proc cell_counts {} {
  set cells 0
  set slvt 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  return [dict create cells $cells slvt $slvt hold_buffers $hold_buffers]
}

# One line a figure, to the log and to figures.txt in the stage's report folder
proc report_stage_figures {reports title} {
  file mkdir $reports
  set counts [cell_counts]
  set figures [list \
    stage $title \
    setup_wns_ss_ps [format %.1f [worst_slack_at ss max]] \
    setup_tns_ss_ps [format %.1f [negative_slack_sum_at ss max]] \
    hold_worst_ff_ps [format %.1f [worst_slack_at ff min]] \
    hold_tns_ff_ps [format %.1f [negative_slack_sum_at ff min]] \
    cells [dict get $counts cells] \
    slvt_share_pct [format %.2f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
    hold_buffers [dict get $counts hold_buffers] \
    utilization_pct [format %.2f [expr {100 * [core_utilization]}]]]
  set out [open $reports/figures.txt w]
  foreach {key value} $figures {
    puts [format "%-20s %s" $key $value]
    puts $out "$key $value"
  }
  close $out
}
