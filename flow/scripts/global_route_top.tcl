# Global route of the top and repair on its estimate

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/6_cts.odb
set_layers
set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# M6 and M7 are the only layers over the banks, and M7 the only one over the release
# partition, and no cell pin lies on them
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0

# Any overflow left is kept and reported, and detailed routing and sign-off judge it
file mkdir $work/reports
set prefix $work/reports/groute
file delete -force {*}[glob -nocomplain $prefix.congestion*.rpt]
global_route -congestion_report_file $prefix.congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose

# Every piece of the banks' M5 obstruction must lie in one cell of the router's grid, or M6
# over the banks loses half its capacity again (floorplan_rob.tcl)
set grid [$block getGCellGrid]
set cell_x [lindex [$grid getGridX] 1]
set cell_y [lindex [$grid getGridY] 1]
if { [lindex [$grid getGridX] 0] != 0 || [lindex [$grid getGridY] 0] != 0 || $cell_x != [um 0.57] || $cell_y != [um 0.57] } {
  utl::error FLW 42 "the router's grid is not the 0.57 um grid that the bank abstract was cut for"
}
set split 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rob_bank" } {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr { [$inst getOrient] == "MX" }]
  foreach piece [[$inst getMaster] getObstructions] {
    if { [[$piece getTechLayer] getName] != "M5" } {
      continue
    }
    set x_low [expr { [$box xMin] + [$piece xMin] }]
    set x_high [expr { [$box xMin] + [$piece xMax] }]
    if { $mirrored } {
      set y_low [expr { [$box yMax] - [$piece yMax] }]
      set y_high [expr { [$box yMax] - [$piece yMin] }]
    } else {
      set y_low [expr { [$box yMin] + [$piece yMin] }]
      set y_high [expr { [$box yMin] + [$piece yMax] }]
    }
    if { $x_low / $cell_x != ($x_high - 1) / $cell_x || $y_low / $cell_y != ($y_high - 1) / $cell_y } {
      incr split
    }
  }
}
if { $split > 0 } {
  utl::error FLW 43 "$split pieces of the banks' M5 obstruction span more than one routing cell"
}

# Repair on the routed estimate, as in the partitions. With the banks' M6 counted in full the
# overflow is small and local, so the estimate is fit to repair on.
estimate_parasitics -global_routing
puts [format "before repair: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
# repair_design puts the buffers of long wires over the partitions, where there are no rows, and
# legalization must carry them up to half a bank's height to the nearest channel. The routes of
# the changed nets take two congestion iterations: with the default 50, the router spent over
# half an hour on the small overflow that the first route left.
repair_design
global_route -start_incremental
detailed_placement -max_displacement {100 60}
global_route -end_incremental -allow_congestion -congestion_iterations 2 \
  -congestion_report_file $prefix.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement -max_displacement {100 60}
global_route -end_incremental -allow_congestion -congestion_iterations 2 \
  -congestion_report_file $prefix.congestion_timing.rpt

check_placement -verbose
check_macros
connect_supplies
check_supplies

write_db $work/7_groute.odb

estimate_parasitics -global_routing
source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
# The router writes a congestion report only when some overflow is left
set summary [open $prefix.summary.txt a]
foreach report {congestion congestion_design congestion_timing} {
  set overflow 0
  if { [file exists $prefix.$report.rpt] } {
    set overflow [llength [regexp -all -inline {violation type:} [exec cat $prefix.$report.rpt]]]
  }
  puts $summary "overflow_gcells_$report $overflow"
}
close $summary
