# Fill, final database, netlist, DEF and parasitics

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/9_eco.odb
set_layers

# Fill in every free site, in the Vt of the neighbouring cells. Decap cells would have to go
# in before detailed route, since their shapes can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
connect_supplies
check_supplies

write_db $work/final.odb
write_def $work/final.def
write_verilog $work/final.v
write_verilog -include_pwr_gnd $work/final.pg.v

# Parasitics for the hand-off and the reports, read ahead of the SDC as in the ECO stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/final.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set prefix $work/reports/final
source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
