# Connectivity of a database or a synthesized netlist as tab-separated lines, for patch.py
#   instance NAME MASTER, then pin PIN NET (NET empty when unconnected); port NAME DIRECTION NET

source [file dirname [info script]]/../lib/common.tcl

if {[info exists ::env(DATABASE)]} {
  open_stage $::env(DATABASE)
} else {
  read_views
  read_verilog $::env(NETLIST)
  link_design gpc
}
set block [ord::get_db_block]

set out [open $::env(OUT) w]
foreach port [$block getBTerms] {
  set net [$port getNet]
  puts $out "port\t[$port getName]\t[$port getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins [lmap pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    set pin
  }]
  if {![llength $pins]} continue
  puts $out "instance\t[$inst getName]\t[$master getName]"
  foreach pin $pins {
    set net [$pin getNet]
    puts $out "pin\t[[$pin getMTerm] getName]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
}
close $out
