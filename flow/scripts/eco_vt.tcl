# Threshold-voltage ECO on the routed database, with no new cells or wires: the top's, and the
# release partition's, where the new cells of the repairing ECO (eco.tcl) left 318 to 328
# violations that its route did not remove (runs/release_route.rst)

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/8_route.odb
set_layers

# Parasitics ahead of the SDC, as sign-off reads them: the SDC's port delays count from the
# register nearest the clock's mean arrival, and read the other way round they came out
# 10 ps easier at the release partition's inputs than at sign-off (runs/release_route.rst)
foreach corner {slow fast} {
  read_spef -corner $corner $work/8_route.spef
}
set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]
set before [format "setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts "before the ECO: $before"

# Partition clock feeds slowed on the extracted wires, ahead of the data swaps. The top's tree
# grows after the global route stage has balanced the partition pins (the top registers' mean
# went from 402.6 to 421.6 ps at SS between global route and detailed route at a70c712), while
# the feeds hardly change, so the partitions' registers came early: the release partition's
# by 42 ps at that run's sign-off, and the clock report read -52.5 ps between the top and
# bank 0 (runs/top_route.rst). Each feed's own buffers, from the partition's pin back to the
# shared trunk, move to a slower Vt (SL to L to R), nearest the pin first, until the
# partition's registers are within 5 ps of the top's mean or the feed holds no faster buffer.
# A Vt swap keeps the cell's layout, so no wire changes. A late partition is only reported.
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
  incr feed_swaps $count
  puts [format "%s registers %.1f ps from the top's mean after %d feed swaps (%d buffers in its feed)" \
    $name [expr { -$early }] $count [llength $chain]]
}
puts [format "feed swaps %d: setup %.1f ps at SS, hold %.1f ps at FF" $feed_swaps \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

source $::env(ROB_ROOT)/flow/scripts/vt_swap.tcl

# Clock gates whose enable misses setup move one step faster too (R to L to SL), which
# vt_swap.tcl leaves out with the rest of the clock network. On the split gates' route the
# worst paths were engine valids into the skid buffers' gate copies, with every data cell SLVT
# already; the gate's enable setup at SS is about 87 ps in RVT and 60 ps in SLVT at the slews
# there (runs/top_route.rst). A faster gate also brings its registers' clock a few ps earlier.
set gate_swaps 0
for { set pass 0 } { $pass < 2 && [sta::worst_slack -max -corner slow] < 0 } { incr pass } {
  set gates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set end_pin [get_property [lindex [get_property $path_end points] end] pin]
    set cell [get_cells -quiet -of_objects $end_pin]
    if { $cell != "" && [regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] -> base flavour] } {
      dict set gates [get_full_name $cell] [expr { $flavour == "R" ? "${base}L" : "${base}SL" }]
    }
  }
  dict for {name target} $gates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  }
  incr gate_swaps [dict size $gates]
  puts [format "clock gate pass %d: %d swaps, setup %.1f ps at SS, hold %.1f ps at FF" $pass \
    [dict size $gates] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  if { [dict size $gates] == 0 } {
    break
  }
}

# Hold repair by threshold voltage, the other way: cells on the data paths that miss hold at
# either corner move one step slower (SL to L to R), where the cell's output keeps at least
# 20 ps of setup slack at SS. The split clock gates' route read hold -12.4 ps at SS on engine
# port 0's inputs, whose whole data path is one LVT port buffer (runs/top_route.rst), and a
# delay cell there would need new wires, which this stage does not route.
set hold_target 1.0
set hold_setup_margin 20.0
set hold_swaps 0
proc worst_hold_ps {} {
  return [expr { min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast]) }]
}
for { set pass 0 } { $pass < 4 && [worst_hold_ps] < $hold_target } { incr pass } {
  # The output pins of the failing paths are collected first: reading a pin's setup slack
  # updates the timing, which frees the path ends that find_timing_paths returned
  set pins [dict create]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $hold_target] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  set candidates [dict create]
  foreach pin_name [dict keys $pins] {
    set pin [get_pins $pin_name]
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell == "" } {
      continue
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if { [regexp {^(clkbuf|clkload|delaybuf|clkbuf_feed)} $name]
         || [regexp {^(ICG|S?DFF|SDF|DHL|DLL)} $master] } {
      continue
    }
    if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour] } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup == "INF" || $setup * 1e12 < $hold_setup_margin } {
      continue
    }
    dict set candidates $name [expr { $flavour == "SL" ? "${base}L" : "${base}R" }]
  }
  set count 0
  dict for {name target} $candidates {
    if { [get_lib_cells -quiet */$target] != "" } {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
      incr count
    }
  }
  incr hold_swaps $count
  puts [format "hold pass %d: %d swaps, hold %.1f ps at SS and %.1f ps at FF, setup %.1f ps at SS" \
    $pass $count [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -max -corner slow]]
  if { $count == 0 } {
    break
  }
}

# The route's DRC report stands, since no wire changed
file mkdir $work/reports
set prefix $work/reports/eco
file copy -force $work/reports/route.drc.rpt $prefix.drc.rpt
set violations [llength [regexp -all -inline {violation type:} [exec cat $prefix.drc.rpt]]]
write_db $work/9_eco.odb

source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
set summary [open $prefix.summary.txt a]
puts $summary "before_eco $before"
puts $summary "vt_swaps_feeds $feed_swaps"
puts $summary "vt_swaps $swaps"
puts $summary "vt_swaps_gates $gate_swaps"
puts $summary "vt_swaps_hold $hold_swaps"
puts $summary "drc_violations $violations"
close $summary
