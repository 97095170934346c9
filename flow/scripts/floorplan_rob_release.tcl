# Release partition floorplan: a full-height strip with the link SRAM in its middle

source $::env(ROB_ROOT)/flow/scripts/setup.tcl
source $::env(ROB_ROOT)/flow/scripts/sizes.tcl

read_physical
read_verilog $work/1_synth.v
link_design rob_release
read_constraints
check_constraints

# Outline
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr { $release_width - $core_margin }]
set core_top [expr { $release_height - $core_margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $release_width $release_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# Link SRAM in the middle of the strip, pins facing the bank side. The complete register
# and the domain tables are placed around it by the placer.
set link_sram [get_full_name [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]]
if { [llength $link_sram] != 1 } {
  utl::error FLW 11 "expected one link SRAM, found [llength $link_sram]"
}
set sram_width 8.36
set sram_height 33.6
set track 0.048
set link_x [expr { ($core_left + $core_right - $sram_width) / 2 }]
set link_y [expr { round(($release_height - $sram_height) / 2 / $track) * $track }]
place_macro -macro_name $link_sram -orientation R0 -location [list $link_x $link_y]
check_macros

# East pins for dispatch, tokens and egress, placed one by one in a fixed order at a fixed
# pitch from the bottom, so that revision B keeps their order and offsets on its new edge.
# The pitch is ten M4 tracks.
set east_pins [concat \
  [ordered_ports egr_data*] [ordered_ports egr_handle*] [ordered_ports egr_err*] \
  [ordered_ports {egr_resp egr_valid egr_ready}] \
  [ordered_ports tok_*] [ordered_ports disp_*]]
set east_pitch 0.48
set east_start [expr { 0.012 + $track * round(($release_height - [llength $east_pins] * $east_pitch) / 2 / $track) }]
suppress_message PPL 70
place_pins_in_order $east_pins right M4 $east_start $east_pitch

# West pins face the read-return channel and the banks' inner edges around mid-height
set middle [expr { $release_height / 2 }]
set_io_pin_constraint -pin_names [get_ports {evt* init_* rd_* inj_*}] \
  -region left:[expr { $middle - 60 }]-[expr { $middle + 60 }]
set_io_pin_constraint -pin_names [get_ports {core_clk rst_n scan_*}] \
  -region left:[expr { $middle - 64 }]-[expr { $middle - 61 }]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $work/2_floorplan.odb
