# Clock and timing reports of the stages from the clock tree on, at both corners

file mkdir $work/reports

report_clock_skew -setup > $prefix.clock.rpt
report_clock_skew -hold >> $prefix.clock.rpt
report_clock_latency >> $prefix.clock.rpt

# Arrival at the flip-flops against the SRAM clock pins
set summary [open $prefix.summary.txt w]
set flops [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
  -filter "lib_pin_name == rclk || lib_pin_name == wclk"]
foreach corner {slow fast} {
  set times {}
  dict for {pin arrivals} $flops {
    lappend times [expr { [dict get $arrivals $corner] * 1e12 }]
  }
  set times [lsort -real $times]
  puts $summary [format "flop_clock_ps_%s min %.1f mean %.1f max %.1f" $corner [lindex $times 0] \
    [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [lindex $times end]]
  set times {}
  foreach pin $sram_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [expr { [dict get $arrivals core_clk $corner] * 1e12 }]
  }
  if { $times != {} } {
    set times [lsort -real $times]
    puts $summary [format "sram_clock_ps_%s min %.1f max %.1f" $corner [lindex $times 0] [lindex $times end]]
  }

  # Partition clock pins at the top
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == rob_bank || ref_name == rob_release"] \
                 -filter "lib_pin_name == core_clk"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts $summary [format "partition_clock_ps_%s %s %.1f" $corner [get_full_name $pin] \
      [expr { [dict get $arrivals core_clk $corner] * 1e12 }]]
  }
}

foreach corner {slow fast} {
  foreach {check side} {setup -max hold -min} {
    puts $summary [format "%s_%s_wns_ps %.1f" $check $corner [sta::worst_slack $side -corner $corner]]
    puts $summary [format "%s_%s_tns_ps %.1f" $check $corner [sta::total_negative_slack $side -corner $corner]]
  }
}
set cells [dict create hold 0 clock 0 logic 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  dict incr cells logic
  switch -glob [$inst getName] {
    hold* { dict incr cells hold }
    clkbuf* { dict incr cells clock }
  }
}
dict for {key value} $cells {
  puts $summary "cells_$key $value"
}

# Hold buffers in the SRAMs' input cones, back to the launching registers and ports
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set visited [dict create]
set chained 0
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { [dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock]
       || [regexp {^S?DFF|^SDF|^ICG} [[$inst getMaster] getName]] } {
    continue
  }
  dict set visited [$inst getName] 1
  if { [string match hold* [$inst getName]] } {
    incr chained
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
}
puts $summary "cells_hold_sram $chained"
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
utl::teeFileBegin $prefix.area.rpt
report_design_area
utl::teeFileEnd
puts [exec cat $prefix.summary.txt]
