# Second slew pass of the top's ECO, sourced by eco.tcl on its own extracted wires. The ECO's
# route adds coupling to long nets that it does not touch, and at sign-off the west read-return
# merge nets read up to 0.381 ns at SS against 0.32 ns (flow of af899a5). Only the nets still
# over the limit are repaired, and only the nets whose pins or cells change are routed again.

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  return [regexp -all -line -inline {^\S+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $report]
}

set slew_pins_before [llength [slew_violators]]
puts "slew pins over the limit after the ECO's route: $slew_pins_before"
set slew_pass_cells 0
set slew_pass_nets 0
if { $slew_pins_before > 0 } {
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [inst_state $inst]
  }
  set old_nets [dict create]
  foreach net [$block getNets] {
    dict set old_nets [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  repair_design -slew_margin 5

  # Cells that repair_design left as they were stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $old_cells $name]
         && [dict get $old_cells $name] == [inst_state $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 2

  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    set redo [expr { ![dict exists $old_nets $name] || [dict get $old_nets $name] != [net_pins $net] }]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if { ![dict exists $old_cells $inst_name] || [dict get $old_cells $inst_name] != [inst_state [$iterm getInst]] } {
        set redo 1
      }
    }
    if { $redo && [$net getSigType] ni {POWER GROUND} } {
      lappend touched $net
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set slew_pass_cells [expr { [llength [$block getInsts]] - [dict size $old_cells] }]
  set slew_pass_nets [llength $touched]
  puts "slew pass: cells added $slew_pass_cells, nets routed again $slew_pass_nets"

  if { $slew_pass_nets > 0 } {
    set slew_prefix $work/reports/eco_slew
    detailed_route -output_drc $slew_prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $route_iterations

    # Nets that the route leaves in violation are routed again, twice at most
    for { set retry 0 } { $retry < 2 } { incr retry } {
      set report [open $slew_prefix.drc.rpt r]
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
      puts "slew pass route left violations on [llength $names] nets, routing them again"
      foreach name $names {
        set net [$block findNet $name]
        if { $net != "NULL" && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc $slew_prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
        -droute_end_iter $route_iterations
    }
    file copy -force $slew_prefix.drc.rpt $prefix.drc.rpt
    set violations [llength [regexp -all -inline {violation type:} [exec cat $prefix.drc.rpt]]]
    connect_supplies
    check_supplies

    # Extracted again in a session of its own, as after the ECO's first route
    write_db $work/9_eco.odb
    exec [info nameofexecutable] -no_init -exit $::env(ROB_ROOT)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
      read_spef -corner $corner $work/9_eco.spef
    }
  }
}
set slew_pins_after [llength [slew_violators]]
puts "slew pins over the limit after the slew pass: $slew_pins_after"
