# Timing repair at SS and FF together, in the SDC's units (ps)

set setup_margin_ps 0
set hold_margin_ps 10

# Setup with every allowed cell, then hold with SLVT kept out and the kit's hold buffers let in
# Hold buffers are there to be slow, and in SLVT they would only eat into the SLVT share. The HB cells are barred
# with the other fractional sizes everywhere else.
proc repair_stage_timing {} {
  global dont_use_cells setup_margin_ps hold_margin_ps
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000 -verbose

  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
}

# Worst setup paths at SS and hold paths at FF, split into cell and wire delay
proc report_stage_paths {reports} {
  file mkdir $reports
  report_checks -scenes ss -path_delay max -group_path_count 10 -format end > $reports/setup_endpoints.txt
  report_checks -scenes ss -path_delay max -fields {slew capacitance fanout} -digits 1 > $reports/setup_path.txt
  report_checks -scenes ff -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.txt
  report_checks -scenes ff -path_delay min -fields {slew capacitance fanout} -digits 1 > $reports/hold_path.txt
  report_path_split [find_timing_paths -scenes ss -path_delay max -group_path_count 20 -sort_by_slack] \
    $reports/setup_paths.tsv
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area
}

# Tree figures at SS: insertion delay with the SRAM clock pins, skew over the registers, each SRAM's arrival
proc report_clock_tree {reports} {
  file mkdir $reports
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set srams [get_full_name $pin] $arrival
    } else {
      dict set registers [get_full_name $pin] $arrival
    }
  }
  set register_times [dict values $registers]
  set all_times [concat $register_times [dict values $srams]]
  set out [open $reports/clock_tree.txt w]
  foreach line [list \
      [format "insertion delay, SRAM clock pins included: %.1f to %.1f ps" [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times]] \
      [format "register skew: %.1f ps over %d clock pins" [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}] [llength $register_times]]] {
    puts $line
    puts $out $line
  }
  dict for {pin arrival} $srams {
    puts $out [format "%-40s %.1f ps" $pin $arrival]
  }
  close $out
}
