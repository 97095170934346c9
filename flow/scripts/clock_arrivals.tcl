# Clock arrivals shared by the clock tree and global route stages

# Mean arrival at the level's own flip-flops, and arrival at one pin, SS, in ps
proc flop_mean { } {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set sum [expr { $sum + [dict get $corners slow] }]
    incr count
  }
  return [expr { 1e12 * $sum / $count }]
}
proc pin_arrival { pin } {
  return [expr { 1e12 * [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] core_clk slow] }]
}

# Insertion delay of each partition at SS from its clock pin, measured where its slow view
# was written (views.tcl)
proc partition_insertions { } {
  set insertion [dict create]
  foreach partition {rob_bank rob_release} {
    set report [open $::env(ROB_BUILD)/$partition/reports/insertion_slow.txt r]
    set text [read $report]
    close $report
    if { ![regexp {insertion_ps min \S+ mean (\S+)} $text -> mean] } {
      utl::error FLW 50 "no insertion delay in the $partition slow view's report"
    }
    dict set insertion $partition $mean
  }
  return $insertion
}
