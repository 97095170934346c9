# Timing ECO on the routed database, on the route stage's extracted wires

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/8_route.odb
set_layers

# Parasitics from the route stage, ahead of the SDC as sign-off reads them: the SDC's port
# delays count from the register nearest the clock's mean arrival, which the parasitics move,
# and read the other way round they came out 10 ps easier at the release partition's inputs
# than at sign-off (runs/release_route.rst). Extracting here would drop the router's patches
# from the database that this stage writes.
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

if { $level == "rob" } {
  source $::env(ROB_ROOT)/flow/scripts/feed_swap.tcl
}

source $::env(ROB_ROOT)/flow/scripts/vt_swap.tcl

# Slew and hold repair need buffers and resized cells, and so new wires. Only the nets whose
# pins changed or whose cells changed or moved are routed again, with every unchanged cell
# locked in legalization. Margins of 10% on slew and 10 ps on hold added 578 cells at the bank
# and 1,515 at the release partition (flow of 37b8175), and their route did not converge, so
# the margins here are small and the hold margin is left to the global route stage.
# The release partition's hold margin is 4 ps (ECO_HOLD_MARGIN in flow/flow.mk): with 2 ps, its
# ECO's full reroute left one scan input at -0.02 ps at FF at sign-off (flow of 642f0ed).
set hold_margin [expr { [info exists ::env(ROB_ECO_HOLD_MARGIN)] && $::env(ROB_ECO_HOLD_MARGIN) != "" ? $::env(ROB_ECO_HOLD_MARGIN) : 2 }]
proc worst_hold {} {
  return [expr { min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast]) }]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc inst_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [inst_state $inst]
}
set old_nets [dict create]
foreach net [$block getNets] {
  dict set old_nets [$net getName] [net_pins $net]
}
# Where every signal net is routed again (ECO_REROUTE_ALL in flow/flow.mk), the cells of the
# failing paths may also grow, since their new wires come from the repair's guides anyway. The
# release partition's worst path at sign-off ran through a BUFx2 driving 30.5 fF, with a 132 ps
# slew into the BUFx12f after it (flow of 0559e3c, runs/release_route.rst).
set reroute_all [expr { [info exists ::env(ROB_ECO_REROUTE_ALL)] && $::env(ROB_ECO_REROUTE_ALL) }]
if { $reroute_all } {
  source $::env(ROB_ROOT)/flow/scripts/size_up.tcl
}
global_route -start_incremental
repair_design -slew_margin 5
# repair_design leaves some nets over the slew limit. At the bank (flow of 2e2dbc5) it skipped
# four nets that a scan flip-flop's QN drives both to the next SI of its chain, beside it, and to
# a gate 37 um away, at up to 0.353 ns against 0.32 ns, and sign-off failed them. Each net over
# a share of the limit on the route stage's wires gets a buffer for its loads more than 10 um away:
# beside its driver, or halfway to those loads where they lie more than 40 um off. The share is
# ECO_SLEW_SHARE in flow/flow.mk, 100% where unset. At the release partition (flow of 642f0ed)
# sign-off read five pins over the limit that this stage had not listed, on INVx1 cells after an
# egress or dispatch register's QN driving 96 um of wire to the output buffer at the port (up to
# 0.369 ns), so its share is 90%. At the bank, 90% added eleven buffers, and the route of one of
# their nets kept an M4 spacing violation at an SRAM pin through thirteen iterations (flow of
# d33c95d), which the first retry of 2328a79 had not removed, while its pins pass sign-off at
# 100% (7d4ef83).
# The limit is the cells' Liberty default_max_transition, 320 ps, which sign-off reads as 0.32 ns
set slew_limit 320
set slew_share [expr { [info exists ::env(ROB_ECO_SLEW_SHARE)] && $::env(ROB_ECO_SLEW_SHARE) != "" ? $::env(ROB_ECO_SLEW_SHARE) : 100 }]
set_max_transition [expr { $slew_share / 100.0 * $slew_limit }] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin != "" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" } {
        dict set slew_nets [get_full_name $net] $net
      }
    }
  }
}
set slew_buffers 0
dict for {net_name net} $slew_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set driver_xy [[sta::sta_to_db_pin $driver] getAvgXY]
  set far {}
  set far_x 0
  set far_y 0
  set farthest 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_xy [[sta::sta_to_db_pin $load] getAvgXY]
    set distance [expr { abs([lindex $load_xy 1] - [lindex $driver_xy 1]) + abs([lindex $load_xy 2] - [lindex $driver_xy 2]) }]
    if { $distance > [um 10] } {
      lappend far $load
      set far_x [expr { $far_x + [lindex $load_xy 1] }]
      set far_y [expr { $far_y + [lindex $load_xy 2] }]
      set farthest [expr { max($farthest, $distance) }]
    }
  }
  if { $far == {} } {
    continue
  }
  set x [lindex $driver_xy 1]
  set y [lindex $driver_xy 2]
  if { $farthest > [um 40] } {
    set x [expr { ($x + $far_x / [llength $far]) / 2 }]
    set y [expr { ($y + $far_y / [llength $far]) / 2 }]
  }
  insert_buffer -net $net_name -load_pins $far -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_[incr slew_buffers]
}
puts "nets over $slew_share% of the slew limit after repair_design: [dict size $slew_nets], buffered: $slew_buffers"
set hold_before [worst_hold]
if { $hold_before < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin
}
# Cells of a net that the route stage left in violation move off an M5 strap that covers one of
# their pins. At the bank of 0ff29f7 a hold buffer in an SRAM pin channel had its input under a
# VDD strap, and the route reached it only through the SRAM's M4, a short that thirty route
# iterations and the incremental ECO route kept.
set straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M5" } {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set report_file $work/reports/route.drc.rpt
set violating {}
if { [file exists $report_file] } {
  set report [open $report_file r]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if { ![string match net:* $name] && $name ni {VDD VSS} } {
      dict set violating [string map {\\ {}} $name] 1
    }
  }
  close $report
}
set unstrapped 0
set unlocked {}
foreach name [dict keys $violating] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set pin [$iterm getBBox]
    foreach strap $straps {
      lassign $strap left bottom right top
      if { [$pin xMax] <= $left || [$pin xMin] >= $right || [$pin yMax] <= $bottom || [$pin yMin] >= $top } {
        continue
      }
      set clearance [um 0.2]
      set site [[[$inst getMaster] getSite] getWidth]
      if { [$pin xCenter] < ($left + $right) / 2 } {
        set shift [expr { -$site * int(ceil(double([$pin xMax] + $clearance - $left) / $site)) }]
      } else {
        set shift [expr { $site * int(ceil(double($right + $clearance - [$pin xMin]) / $site)) }]
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + $shift }] $y
      dict set unlocked [$inst getName] 1
      incr unstrapped
      break
    }
  }
}
puts "cells of violating nets moved off an M5 strap: $unstrapped"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $old_cells $name] && ![dict exists $unlocked $name]
       && [lindex [dict get $old_cells $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# At the top, new buffers may land over a partition, far from the nearest row
if { $level == "rob" } {
  detailed_placement -max_displacement {100 60}
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { $level == "rob" } {
  global_route -end_incremental -allow_congestion -congestion_iterations 2
} else {
  global_route -end_incremental
}
set added [expr { [llength [$block getInsts]] - [dict size $old_cells] }]
set changed_cells 0
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set redo [expr { ![dict exists $old_nets $name] || [dict get $old_nets $name] != [net_pins $net] }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { ![dict exists $old_cells $inst_name] || [dict get $old_cells $inst_name] != [inst_state $inst] } {
      set redo 1
    }
  }
  if { $redo } {
    lappend touched $net
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_cells $name] && [dict get $old_cells $name] != [inst_state $inst] } {
    incr changed_cells
  }
}
# Where the incremental route leaves violations round the new cells, every signal net is
# routed again from the repair's global route (ECO_REROUTE_ALL in flow/flow.mk)
set route_iterations $::env(ROB_ROUTE_ITERATIONS)
if { $reroute_all } {
  set touched {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend touched $net
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set route_iterations $::env(ROB_DR_ITERATIONS)
}
puts [format "cells added %d, changed %d, nets routed again %d, hold %.1f ps before and %.1f ps after" \
  $added $changed_cells [llength $touched] $hold_before [worst_hold]]

file mkdir $work/reports
set prefix $work/reports/eco
set full_reroute 0
set access_retries 0
set drc_retries 0
if { [llength $touched] > 0 } {
  # After the repair the router can find no access point on a pin of an untouched cell beside
  # a new one (DRT-1231). The wires of that cell's nets are then taken off as well and the
  # route is tried again. Routing every net again is the last resort.
  set routed 0
  while { !$routed && $access_retries < 8 } {
    if { ![catch { detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
                     -droute_end_iter $route_iterations } message] } {
      set routed 1
      break
    }
    # The error names no pin, so the pin is read from this stage's log
    flush stdout
    set log [open $work/logs/9_eco.log]
    set lines [split [read $log] "\n"]
    close $log
    set inst_name ""
    foreach line [lreverse $lines] {
      if { [regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name] } {
        break
      }
    }
    if { $inst_name == "" } {
      break
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      break
    }
    incr access_retries
    puts "no access point on $inst_name/$pin_name, routing its nets again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if { !$routed } {
    puts "detailed_route stopped: $message; routing every net again"
    set full_reroute 1
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $::env(ROB_DR_ITERATIONS)
  }
  # Violations left by the route: the wires of the nets they name are taken off and routed
  # again, twice at most. At the bank of d33c95d the route of its slew and hold buffers left one
  # M4 spacing violation between an SRAM and a buffer's net through its last thirteen iterations
  # (and the retry did not remove it there, see the slew step above).
  for { set drc_retries 0 } { $drc_retries < 2 } { incr drc_retries } {
    set report [open $prefix.drc.rpt r]
    set text [read $report]
    close $report
    set names {}
    foreach { whole name } [regexp -all -inline {net:(\S+)} $text] {
      set name [string map {\\ {}} $name]
      if { $name ni {VDD VSS} && $name ni $names } {
        lappend names $name
      }
    }
    if { $names == {} } {
      break
    }
    puts "route left [llength [regexp -all -inline {violation type:} $text]] violations, routing the wires of [llength $names] nets again"
    foreach name $names {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $route_iterations
  }
} else {
  # No wire changed, so the route stage's DRC report stands
  file copy -force $work/reports/route.drc.rpt $prefix.drc.rpt
}
check_antennas -report_file $prefix.antennas.rpt
connect_supplies
check_supplies

if { ![file exists $prefix.drc.rpt] } {
  utl::error FLW 40 "detailed_route wrote no DRC report"
}
set violations [llength [regexp -all -inline {violation type:} [exec cat $prefix.drc.rpt]]]
write_db $work/9_eco.odb

# Reports on wires extracted again, in a session of its own (extract.tcl), since this stage
# changes the database again below
set ::env(ROB_EXTRACT_DB) $work/9_eco.odb
set ::env(ROB_EXTRACT_SPEF) $work/9_eco.spef
exec [info nameofexecutable] -no_init -exit $::env(ROB_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $work/9_eco.spef
}
# Threshold-voltage moves on the new wires, which keep every wire: the route moves the slack by
# several ps (the release partition's ECO read -1.2 ps at SS before its route and -6.0 ps after
# it, flow of 642f0ed, with clock gates' enables and an output through an RVT INVx1 missing)
set before_late [format "setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts "after the ECO's route: $before_late"
set swaps_early $swaps
source $::env(ROB_ROOT)/flow/scripts/vt_swap.tcl
source $::env(ROB_ROOT)/flow/scripts/vt_late.tcl
write_db $work/9_eco.odb
source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
set summary [open $prefix.summary.txt a]
puts $summary "before_eco $before"
if { [info exists feed_swaps] } {
  puts $summary "vt_swaps_feeds $feed_swaps"
}
puts $summary "vt_swaps $swaps_early"
puts $summary "after_route $before_late"
puts $summary "vt_swaps_after_route $swaps"
puts $summary "vt_swaps_gates $gate_swaps"
puts $summary "vt_swaps_hold $hold_swaps"
puts $summary "cells_added $added"
puts $summary "cells_changed $changed_cells"
puts $summary "access_retries $access_retries"
puts $summary "drc_retries $drc_retries"
puts $summary "full_reroute $full_reroute"
puts $summary "reroute_all $reroute_all"
puts $summary "nets_routed_again [llength $touched]"
puts $summary "drc_violations $violations"
close $summary
