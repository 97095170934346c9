# Detailed route, DRC and timing on extracted wires

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/7_groute.odb
set_layers
set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]

if { ![grt::have_routes] } {
  utl::error FLW 30 "7_groute.odb holds no global route"
}

# Route
file mkdir $work/reports
set prefix $work/reports/route
detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(ROB_DR_ITERATIONS)
check_antennas -report_file $prefix.antennas.rpt

connect_supplies
check_supplies
if { ![file exists $prefix.drc.rpt] } {
  utl::error FLW 32 "detailed_route wrote no DRC report"
}
set violations [llength [regexp -all -inline {violation type:} [exec cat $prefix.drc.rpt]]]

# A database with violations goes on to the ECO and to sign-off, which judges its DRC. The
# count stands in the summary.
write_db $work/8_route.odb

# Reports on extracted wires. Each corner reads the SPEF itself, else the fast corner keeps estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/8_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/8_route.spef
}
source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
set summary [open $prefix.summary.txt a]
puts $summary "drc_violations $violations"
close $summary
if { $violations > 0 } {
  utl::warn FLW 31 "$violations DRC violations after detailed route, see $prefix.drc.rpt"
}
