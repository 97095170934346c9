# Timing-driven global placement and scan stitching

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

read_db $work/4_scan.odb
set_layers
read_constraints
check_constraints
check_macros

# At the top the placer stops at 25% overflow instead of the default 10%. Cells pulled by the
# partitions' pin edges into areas without rows (over the banks, in the plain channels) keep the
# overflow above about 22%, and from there it diverged: in every run up to 1ee5f84 it fell back
# to its snapshot at 24.5%, and with the bank pins of 2e2dbc5 it ran on to a step length of NaN
# (GPL-0305) and stopped the flow. Legalization carries those cells to rows, as before
# (place.tcl, runs/top_route.rst).
#
# The placer's own virtual buffering is not kept, because it strings high-fanout nets into
# chains that the buffer trees of the next stage would have to undo
set density [dict get {rob_bank 0.65 rob_release 0.65 rob 0.60} $level]
set overflow [dict get {rob_bank 0.1 rob_release 0.1 rob 0.25} $level]
global_placement -timing_driven -density $density -overflow $overflow -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Scan chains by location
set stitch_script $::env(ROB_ROOT)/flow/scripts/scan_stitch.tcl
if { [file exists $stitch_script] } {
  source $stitch_script
} else {
  utl::warn FLW 21 "$stitch_script not found: scan chains are not stitched"
}

connect_supplies
check_supplies

write_db $work/gpl.odb
