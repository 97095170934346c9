# Constraints of one mode for the hand-off, as read on the final database at SS

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

read_db $work/final.odb
set_layers

# The mode's port budgets count from the registers' mean clock arrival, so the parasitics
# go in ahead of the SDC and the clocks are propagated
read_spef $work/final.spef
set ::env(SIGNOFF_MODE) $::env(ROB_MODE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(ROB_HANDOFF_SDC)
