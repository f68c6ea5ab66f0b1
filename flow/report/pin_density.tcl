# Signal pins and cell area per 10 um bin of a placed database, densest bins first

source [file dirname [info script]]/../lib/common.tcl
open_stage $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bin 10.0

# Count by bin
set pins {}
set area {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set key [format "%d,%d" [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $units / $bin)}] \
    [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $units / $bin)}]]
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {![dict exists $pins $key]} {
    dict set pins $key 0
    dict set area $key 0.0
    dict set kinds $key {}
  }
  dict incr pins $key $signal_pins
  dict set area $key [expr {[dict get $area $key] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  regsub {_ASAP7.*} [$master getName] {} kind
  set here [dict get $kinds $key]
  dict incr here $kind
  dict set kinds $key $here
}

# Report
set rows [lsort -integer -decreasing -index 1 [lmap key [dict keys $pins] { list $key [dict get $pins $key] }]]
set counts [lsort -integer [lmap row $rows { lindex $row 1 }]]
set over [llength [lmap count $counts { if {$count > 1200} { set count } else continue }]]
puts [format "Bins of %.0f um: %d, pins per bin: median %d, max %d, bins over 1,200: %d" $bin [llength $rows] \
  [lindex $counts [expr {[llength $counts] / 2}]] [lindex $counts end] $over]
foreach row [lrange $rows 0 14] {
  lassign $row key count
  set cell_area [dict get $area $key]
  set common [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $kinds $key]] 0 7]
  puts [format "bin %-7s pins %5d  cell area %5.1f um2 (%.0f%%)  %s" $key $count $cell_area $cell_area $common]
}
