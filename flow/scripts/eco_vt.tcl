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

source $::env(ROB_ROOT)/flow/scripts/vt_swap.tcl

# The route's DRC report stands, since no wire changed
file mkdir $work/reports
set prefix $work/reports/eco
file copy -force $work/reports/route.drc.rpt $prefix.drc.rpt
set violations [llength [regexp -all -inline {violation type:} [exec cat $prefix.drc.rpt]]]
write_db $work/9_eco.odb

source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
set summary [open $prefix.summary.txt a]
puts $summary "before_eco $before"
puts $summary "vt_swaps $swaps"
puts $summary "drc_violations $violations"
close $summary
