# Bank-to-engine report: worst slack and wire share of each cycle from bank address to engine input

source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/paths.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl

open_stage $::env(DATABASE)
# A routed database is read with its built tree and extracted parasitics, a placed one with an ideal clock and
# estimated wires
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  read_spef $::env(SPEF)
} else {
  read_constraints $flow_sdc
  set_wire_parasitics
  estimate_parasitics -placement
}
puts "Bank-to-engine cycles at SS on $::env(DATABASE)[expr {[info exists ::env(SPEF)] ? " with $::env(SPEF)" : ", placement estimates"}]"

# Endpoints of the four cycles, found by register name and by the SRAM master
set registers [all_registers -cells]
proc registers_matching {pattern} {
  set found [lmap cell $::registers {
    if {![string match $pattern [get_full_name $cell]]} continue
    set cell
  }]
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}
set srams [get_cells -filter "ref_name == $sram_master" *]
set address_registers [registers_matching u_bank_*.addr_q*]
set capture_registers [registers_matching u_bank_*.rdata_q*]
set network_registers [registers_matching u_network.*]
set engine_inputs [registers_matching u_engine_*.in_*_q*]

set cycles [list \
  1 "bank address register -> SRAM address pins" [list -from $address_registers -to [get_pins -of_objects $srams -filter "name =~ addr_in*"]] \
  2 "SRAM read -> capture register" [list -from [get_pins -of_objects $srams -filter "name == clk"] -to $capture_registers] \
  3 "capture register -> group buffer" [list -from $capture_registers -to $network_registers] \
  4 "network -> engine input register" [list -from $network_registers -to $engine_inputs]]

puts [format "%-6s %-42s %s" cycle path [path_header]]
set worst {}
foreach {cycle title selection} $cycles {
  set path_ends [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    error "cycle $cycle ($title) has no timing path"
  }
  set split [path_split [lindex $path_ends 0]]
  puts [format "%-6s %-42s %s" $cycle $title [path_line $split]]
  if {![llength $worst] || [dict get $split slack] < [dict get [lindex $worst 1] slack]} {
    set worst [list $cycle $split]
  }
}
puts [format "%-6s %-42s %s" worst "cycle [lindex $worst 0]" [path_line [lindex $worst 1]]]
