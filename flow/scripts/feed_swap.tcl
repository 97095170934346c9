# Partition clock feeds matched to the top's registers on the extracted wires, ahead of the data
# swaps. The top's tree grows after the global route stage has balanced the partition pins (the top
# registers' mean went from 402.6 to 421.6 ps at SS between global route and detailed route at
# a70c712), while the feeds hardly change, so the partitions' registers came early: the release
# partition's by 42 ps at that run's sign-off, and the clock report read -52.5 ps between the top
# and bank 0 (runs/top_route.rst). Each feed's own buffers, from the partition's pin back to the
# shared trunk, move to a slower Vt (SL to L to R), nearest the pin first, until the partition's
# registers are within 5 ps of the top's mean or the feed holds no faster buffer. A late partition's
# feed buffers move the other way (R to L to SL), nearest the pin first: on the top of af899a5 banks
# 1 and 3 came up to 63.8 ps late against the top at SS, their feeds being the longest. A Vt swap
# keeps the cell's layout, so no wire changes.
set block [ord::get_db_block]
source $::env(ROB_ROOT)/flow/scripts/clock_arrivals.tcl
set insertion [partition_insertions]
set feed_target 5.0
set feed_swaps 0
proc partition_early { name partition insertion } {
  return [expr { [flop_mean] - [pin_arrival $name/core_clk] - [dict get $insertion $partition] }]
}
foreach inst [$block getInsts] {
  set partition [[$inst getMaster] getName]
  if { $partition ni {rob_bank rob_release} } {
    continue
  }
  set name [$inst getName]
  # The feed chain: single-fanout buffers driving the clock pin, up to the shared trunk
  set chain {}
  set net [[$inst findITerm core_clk] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set cell [$driver getInst]
    if { ![string match BUF* [[$cell getMaster] getName]] || [string match clkbuf_feed_trunk* [$cell getName]] } {
      break
    }
    lappend chain [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
  set early [partition_early $name $partition $insertion]
  set count 0
  foreach cell_name $chain {
    while { $early > $feed_target } {
      set master [get_property [get_cells $cell_name] ref_name]
      if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour] } {
        break
      }
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */${base}[expr { $flavour == "SL" ? "L" : "R" }]] 0]
      incr count
      set early [partition_early $name $partition $insertion]
    }
  }
  foreach cell_name $chain {
    while { $early < -$feed_target } {
      set master [get_property [get_cells $cell_name] ref_name]
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
        break
      }
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */${base}[expr { $flavour == "R" ? "L" : "SL" }]] 0]
      incr count
      set early [partition_early $name $partition $insertion]
    }
  }
  incr feed_swaps $count
  puts [format "%s registers %.1f ps from the top's mean after %d feed swaps (%d buffers in its feed)" \
    $name [expr { -$early }] $count [llength $chain]]
}
puts [format "feed swaps %d: setup %.1f ps at SS, hold %.1f ps at FF" $feed_swaps \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
