# Timing ECO on the routed database: repair on extracted wires, then route again

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/8_route.odb
set_layers
set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]

# Parasitics from the route stage. Extracting here would drop the router's patches from the
# database that this stage writes.
foreach corner {slow fast} {
  read_spef -corner $corner $work/8_route.spef
}
set before [format "setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts "before the ECO: $before"

# Cells, and the pins of every net, before the repair
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

proc net_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set old_nets [net_signatures]

proc destroy_wires { nets } {
  foreach net $nets {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Repair. Only new and resized cells may move in legalization, so the rest is locked around it.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $old_cells $name]
       && [dict get $old_cells $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
set added [expr { [llength [$block getInsts]] - [dict size $old_cells] }]
puts "cells added: $added, unchanged: [llength $locked]"

# Wires to route again: every signal wire, or at the bank only those of the nets whose pins
# changed, since a whole route there takes hours. Routing only the touched nets can stop on
# DRT-1231 (a pin without access point) on a net that the repair did not touch, and the
# whole design is then routed again.
set touched {}
dict for {name pins} [net_signatures] {
  if { ![dict exists $old_nets $name] || [dict get $old_nets $name] != $pins } {
    lappend touched [$block findNet $name]
  }
}
puts "nets touched: [llength $touched]"
set scope $::env(ROB_ECO_ROUTE)
if { $scope == "all" } {
  destroy_wires [$block getNets]
} else {
  destroy_wires $touched
}

file mkdir $work/reports
set prefix $work/reports/eco
set end_iteration $::env(ROB_ROUTE_ITERATIONS)
if { [catch { detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
                -droute_end_iter $end_iteration } message] } {
  if { $scope == "all" || ![string match *DRT-1231* $message] } {
    error $message
  }
  utl::warn FLW 41 "routing the touched nets failed ($message), so every net is routed again"
  set scope all
  destroy_wires [$block getNets]
  detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $end_iteration
}
check_antennas -report_file $prefix.antennas.rpt
connect_supplies
check_supplies

if { ![file exists $prefix.drc.rpt] } {
  utl::error FLW 40 "detailed_route wrote no DRC report"
}
set violations [llength [regexp -all -inline {violation type:} [exec cat $prefix.drc.rpt]]]
write_db $work/9_eco.odb

# Reports on wires extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/9_eco.spef
}
source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
set summary [open $prefix.summary.txt a]
puts $summary "before_eco $before"
puts $summary "cells_added $added"
puts $summary "nets_touched [llength $touched]"
puts $summary "eco_route $scope"
puts $summary "drc_violations $violations"
close $summary
