# Release partition floorplan of revision B: revision A's strip less one twelfth on the east side

source $::env(ROB_ROOT)/flow/scripts/setup.tcl
source $::env(ROB_ROOT)/flow/scripts/sizes.tcl
source $::env(ROB_ROOT)/flow/scripts/revision_b.tcl

read_physical
read_verilog $work/1_synth.v
link_design rob_release
read_constraints
check_constraints

# Outline: revision A's height, and its width less the strip
set revision_a [read_revision_a]
set old_die [$revision_a getDieArea]
set strip [strip_of [$old_die dx]]
set release_width [microns [expr { [$old_die dx] - $strip }]]
set release_height [microns [$old_die dy]]
utl::info FLW 76 "release partition $release_width x $release_height um, [microns $strip] um given up on the east side"

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr { $release_width - $core_margin }]
set core_top [expr { $release_height - $core_margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $release_width $release_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# Link SRAM in the middle of the narrowed strip, as in revision A, pins facing the bank side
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

# Pins from revision A's database
copy_pins $revision_a $strip

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $work/2_floorplan.odb
