# Hand-off views of a routed partition at one corner: Liberty model, and at SS the abstract LEF

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

read_db $work/final.odb
set_layers

# The model must not count the driving cell into every arc, so it is written from a copy
# of the SDC without set_driving_cell
set channel [open $::env(ROB_SDC) r]
set text [read $channel]
close $channel
set channel [open $work/abstract.sdc w]
foreach line [split $text "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    puts $channel $line
  }
}
close $channel
set ::env(ROB_SDC) $work/abstract.sdc

# Mode func, where scan_en is held low. One corner a session, since with several loaded
# every model gets the slow clock-to-output.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $work/final.spef

write_timing_model -library_name ${level}_${view_corner} -cell_name $level $work/${level}_${view_corner}.lib

# Insertion delay from the clock pin to the registers, as the model sees it: with no driving
# cell the pin switches at time zero. The top feeds each partition's pin this much ahead of
# its own registers (cts.tcl). The final report's arrivals count the SDC's driving cell on
# the clock port as well, 34 ps at the bank and 72 ps at the release partition at SS.
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  lappend times [expr { 1e12 * [lindex [dict values $corners] 0] }]
}
set times [lsort -real $times]
file mkdir $work/reports
set report [open $work/reports/insertion_${view_corner}.txt w]
puts $report [format "insertion_ps min %.1f mean %.1f max %.1f registers %d" [lindex $times 0] \
  [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [lindex $times end] [llength $times]]
close $report
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $work/$level.lef
}
