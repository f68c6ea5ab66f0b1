# Hold at FF where the design review budgets it: the SRAM inputs in functional mode and the scan inputs in shift
# mode, with the count of hold buffers that repair added

source [file dirname [info script]]/../lib/back_end.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl

set mode $::env(CHECK_MODE)
open_corners_stage $::env(DATABASE) {FF}
# Parasitics are read again after the SDC's loads. Without SPEF (a database before routing) wires are estimated from
# placement, and the check says so.
set ::clock_tree_built 1
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  read_constraints $::env(CHECK_SDC)
  read_spef $::env(SPEF)
} else {
  puts "No SPEF: wires estimated from placement"
  read_constraints $::env(CHECK_SDC)
  set_stage_parasitics
  estimate_parasitics -placement
}
set failures {}

switch $mode {
  func {
    set endpoints [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input && name != clk"]
    set title "SRAM input pins"
  }
  shift {
    # The scan enable holds every clock gate's test enable at 1, and OpenSTA then passes no clock edge through the
    # gate, which would leave the registers behind it untimed. With the enable free every register is clocked.
    unset_case_analysis [get_ports $scan_enable]
    set endpoints [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
    set title "scan inputs"
  }
  default {
    error "unknown mode $mode"
  }
}

set timed 0
set worst {}
set failing 0
foreach path [find_timing_paths -to $endpoints -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  incr timed
  set slack [expr {[$path slack] * 1e12}]
  if {$slack < 0} {
    incr failing
  }
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [$path pin]]]
  }
}
if {!$timed} {
  lappend failures "no hold check is timed at the $title"
} else {
  puts [format "Hold at FF in mode %s: worst %.1f ps at %s, %d of %d %s failing" $mode {*}$worst $failing $timed $title]
  if {$failing} {
    lappend failures "$failing hold checks fail at the $title"
  }
}

set counts [cell_counts]
puts "Hold buffers: [dict get $counts hold_buffers] in [dict get $counts cells] cells"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Hold check ($mode): pass"
