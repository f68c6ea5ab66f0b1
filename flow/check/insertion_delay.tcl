# Clock insertion delay at one corner and mode, SRAM clock pins included, held to the specification's 350 ps

source [file dirname [info script]]/../lib/back_end.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl

set limit_ps 350.0
set corner $::env(CHECK_CORNER)
set mode [file rootname [file tail $::env(CHECK_SDC)]]
open_corners_stage $::env(DATABASE) [list $corner]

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

# {pin {arrival macro}} for every register and SRAM clock pin
proc latest_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set arrival ""
    }
    dict set found [get_full_name $pin] [list $arrival $macro]
  }
  return $found
}

# In shift mode the scan enable holds every clock gate's test enable at 1, and OpenSTA then passes no clock edge
# through the gate. The silicon's gates are open, so those registers are measured with the case analysis lifted.
set arrivals [latest_arrivals]
set unclocked [llength [lmap {pin timing} $arrivals {if {[lindex $timing 0] ne ""} continue; set pin}]]
if {$unclocked} {
  puts "$unclocked clock pins get no edge in mode $mode; measuring them with the scan enable free"
  unset_case_analysis [get_ports $scan_enable]
  set arrivals [latest_arrivals]
}

set failures {}
set worst {}
set sram_pins 0
dict for {pin timing} $arrivals {
  lassign $timing arrival macro
  if {$arrival eq ""} {
    lappend failures "$pin has no clock arrival"
    continue
  }
  if {$macro} {
    incr sram_pins
  }
  if {![llength $worst] || $arrival > [lindex $worst 1]} {
    set worst [list $pin $arrival]
  }
}
if {!$sram_pins} {
  lappend failures "no SRAM clock pin is clocked"
}
set times [lmap {pin timing} $arrivals {if {[lindex $timing 0] eq ""} continue; lindex $timing 0}]
if {[llength $times]} {
  puts [format "Insertion delay at %s in mode %s: %.1f to %.1f ps over %d clock pins (%d SRAM), latest at %s" \
    $corner $mode [tcl::mathfunc::min {*}$times] [lindex $worst 1] [llength $times] $sram_pins [lindex $worst 0]]
  if {[lindex $worst 1] > $limit_ps} {
    lappend failures [format "insertion delay %.1f ps at %s exceeds %.0f ps" [lindex $worst 1] [lindex $worst 0] $limit_ps]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Insertion delay check: pass"
