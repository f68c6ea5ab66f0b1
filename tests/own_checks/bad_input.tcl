# Writes a copy of a database that one own check must reject
#   BAD_KIND insertion: six buffers between the clock root and the trunk, about 100 ps more insertion delay at SS
#   BAD_KIND slvt:      every cell that has an SLVT twin swapped to it
source [file dirname [info script]]/../../flow/lib/common.tcl
open_stage $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(BAD_KIND) {
  insertion {
    set root [$block findInst clock_root]
    if {$root eq "NULL"} {
      error "no clock_root in $::env(DATABASE)"
    }
    set output [[$root findITerm Y] getNet]
    set location [$root getLocation]
    set upstream [odb::dbNet_create $block bad_input_clock_0]
    [$root findITerm Y] disconnect
    [$root findITerm Y] connect $upstream
    for {set stage 1} {$stage <= 6} {incr stage} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] bad_input_buffer_$stage]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $upstream
      if {$stage < 6} {
        set upstream [odb::dbNet_create $block bad_input_clock_$stage]
      } else {
        set upstream $output
      }
      [$buffer findITerm Y] connect $upstream
    }
  }
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      if {![regexp {^(.*_ASAP7_75t_)[RL]$} [[$inst getMaster] getName] -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  default {
    error "unknown BAD_KIND $::env(BAD_KIND)"
  }
}
write_db $::env(BAD_DATABASE)
