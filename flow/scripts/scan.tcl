# Scan flip-flops in place of the plain ones

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

read_db $work/3_pdn.odb
set_layers
read_constraints

set swap_script $::env(ROB_ROOT)/flow/scripts/scan_swap.tcl
if { [file exists $swap_script] } {
  source $swap_script
} else {
  utl::warn FLW 20 "$swap_script not found: the database keeps its plain flip-flops"
}

connect_supplies
check_supplies

write_db $work/4_scan.odb
