# Views of a placed partition for the top: abstract LEF and a slow-corner timing model in mode func

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

read_db $work/5_place.odb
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

# The model is the partition in mode func, where scan_en is held low
set ::env(SIGNOFF_MODE) func
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${level}_slow -cell_name $level $work/${level}_slow.lib
write_abstract_lef -bloat_occupied_layers $work/$level.lef
