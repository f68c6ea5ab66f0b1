# Worst setup slack at SS among each leaf clock net's registers in release 2.0, from its own extraction

source [file dirname [info script]]/../lib/common.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set_thread_count $num_cores

open_stage $::env(ECO_START_DATABASE)
set ::clock_tree_built 1
read_constraints $flow_sdc
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]

# Every pin of a register counts, its outputs for the paths it launches and its inputs for those it captures
set worst {}
set sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set name [[$clock getNet] getName]
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
  dict incr sinks $name
}
if {[dict size $worst] < 100} {
  error "only [dict size $worst] leaf clock nets found"
}

set out [open $::env(ECO_LEAF_SLACK) w]
dict for {name slack} $worst {
  if {$slack > 1e29} {
    error "no register on $name has a timed pin"
  }
  puts $out [format "%s %d %.1f" $name [dict get $sinks $name] $slack]
}
close $out
puts "Leaf clock nets: [dict size $worst], worst register slack [format %.1f [tcl::mathfunc::min {*}[dict values $worst]]] ps"
