# Placement reports: timing at SS, area, cells per Vt

file mkdir $work/reports
set prefix $work/reports/place

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $prefix.endpoints.rpt

# Critical loops of each partition
set loop_from {}
set loop_to {}
if { $level == "rob_bank" } {
  set tag [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 && full_name =~ *tag*"]
  set data [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 && full_name !~ *tag*"]
  set loop_from [get_pins -of_objects $tag -filter "direction == output"]
  set loop_to [get_pins -of_objects $data -filter "lib_pin_name =~ wmask_in*"]
}
if { $level == "rob_release" } {
  set link [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  set loop_from [get_pins -of_objects $link -filter "direction == output"]
}
if { [llength $loop_from] > 0 } {
  set arguments [list -from $loop_from]
  if { [llength $loop_to] > 0 } {
    lappend arguments -to $loop_to
  }
  report_checks -path_delay max {*}$arguments -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix.loop.rpt
}

# Cells by kind and Vt. Taps and end caps are counted apart.
set counts [dict create logic 0 taps 0 macros 0 RVT 0 LVT 0 SLVT 0 flops 0 scan 0 gates 0]
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  set logic_area [expr { $logic_area + [$master getWidth] * [$master getHeight] / 1e6 }]
  switch -glob $name {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
  switch -glob $name {
    DFF* { dict incr counts flops }
    SDF* { dict incr counts scan }
    ICG* { dict incr counts gates }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set logic_area [expr { $logic_area * 1e6 / ($dbu * $dbu) }]

set summary [open $prefix.summary.txt w]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $summary "level $level"
puts $summary [format "die %.3f x %.3f um" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]
puts $summary [format "core %.3f x %.3f um" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
dict for {key value} $counts {
  puts $summary "cells_$key $value"
}
puts $summary [format "logic_area_um2 %.1f" $logic_area]
puts $summary [format "slvt_share_pct %.1f" [expr { 100.0 * [dict get $counts SLVT] / max(1, [dict get $counts logic]) }]]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary

utl::teeFileBegin $prefix.area.rpt
report_design_area
report_wns
report_tns
utl::teeFileEnd
puts [exec cat $prefix.summary.txt]
