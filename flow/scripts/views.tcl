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
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $work/$level.lef
}
