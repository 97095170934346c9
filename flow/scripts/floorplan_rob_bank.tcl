# Bank partition floorplan: outline, SRAM rows, pins and taps

source $::env(ROB_ROOT)/flow/scripts/setup.tcl
source $::env(ROB_ROOT)/flow/scripts/sizes.tcl

read_physical
read_verilog $work/1_synth.v
link_design rob_bank
read_constraints
check_constraints

# Outline
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr { $bank_width - $core_margin }]
set core_top [expr { $bank_height - $core_margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layers

# SRAMs: the tag word's macro is the only one whose path names the tag
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set tag_sram ""
set data_srams {}
foreach sram $srams {
  set name [get_full_name $sram]
  if { [string match -nocase *tag* $name] } {
    set tag_sram $name
  } else {
    lappend data_srams $name
  }
}

# place_macro reads the name as a pattern, so the brackets of generate blocks are escaped
set tag_sram [string map {[ \\[ ] \\]} $tag_sram]
set data_srams [lsort -dictionary [string map {[ \\[ ] \\]} $data_srams]]
if { $tag_sram == "" || [llength $data_srams] != 6 } {
  utl::error FLW 10 "expected one tag SRAM and six data SRAMs, found tag '$tag_sram' and [llength $data_srams] data"
}
puts "tag SRAM $tag_sram"

# Each pair faces across a pin channel: the west macro is mirrored (MY) so that its
# pins, on the west edge in R0, face east.
set sram_width 8.36
set sram_height 33.6

# Pin channels of 12 um keep rows of 10 um after the 1 um halos, with end caps as taps, for
# the SRAM inputs' hold buffers. At 16 um the outer row's inner macros stood 3.7 um from the
# tag SRAM's corners, and the east-west traffic between the write and read groups could not
# route through those slots.
set pin_channel 12.0

# place_macro puts the SRAM's M4 pins on the 48 nm track grid, so start the rows on it
set track 0.048
set north_y [expr { floor(($core_top - $sram_height) / $track) * $track }]
set south_y [expr { ceil($core_bottom / $track) * $track }]

# Outer (north) row: two facing pairs, flush with the core's sides
place_macro -macro_name [lindex $data_srams 0] -orientation MY \
  -location [list $core_left $north_y]
place_macro -macro_name [lindex $data_srams 1] -orientation R0 \
  -location [list [expr { $core_left + $sram_width + $pin_channel }] $north_y]
place_macro -macro_name [lindex $data_srams 2] -orientation MY \
  -location [list [expr { $core_right - 2 * $sram_width - $pin_channel }] $north_y]
place_macro -macro_name [lindex $data_srams 3] -orientation R0 \
  -location [list [expr { $core_right - $sram_width }] $north_y]

# Inner (south) row: the tag SRAM near the middle faces the west data SRAM. The east one
# faces the tag SRAM's back across the read group's channel. The tag SRAM sits east of the
# middle, because the write group's traffic to the east half passes its north-west corner,
# and with 7.7 um there the detailed route did not converge. Nets along its long edges drop
# from M5 to M4 beside it, so neither edge may stand next to a pair of M5 straps (pdn.tcl):
# at 4 um east of the middle, a pair stood 0.04 um from the east edge, and the detailed
# route left its last violations there, with vias dropped into the macro's M4. Of the
# positions on the track grid from 2.5 to 7 um east of the middle, the tag SRAM takes the
# one whose edges lie farthest from the straps' metal. In the 81 um bank the best position up to
# 6.5 um kept its edges 1.05 um from the straps, and the route left 7 violations on M4 at the
# macro's west edge after 30 iterations; 6.8 um east gives 1.32 um, as in the 83 um bank that
# routed clean (runs/bank_route.rst).
proc strap_clearance { edge } {
  global core_left strap_offset strap_pitch strap_width strap_spacing
  set width [dict get $strap_width M5]
  set pair [expr { 2 * $width + [dict get $strap_spacing M5] }]
  set phase [expr { fmod($edge - ($core_left + $strap_offset - $width / 2), $strap_pitch) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $strap_pitch }]
  }
  # Distance to the nearer side of the nearest pair, zero on the metal
  if { $phase <= $pair } {
    return 0.0
  }
  return [expr { min($phase - $pair, $strap_pitch - $phase) }]
}
set middle_x [expr { ($core_left + $core_right - $sram_width) / 2 }]
set tag_x ""
set best -1.0
for { set step [expr { int(ceil(($middle_x + 2.5) / $track)) }] } \
  { $step * $track <= $middle_x + 7.0 } { incr step } {
  set x [expr { $step * $track }]
  set clearance [expr { min([strap_clearance $x], [strap_clearance [expr { $x + $sram_width }]]) }]
  if { $clearance > $best + 1e-6 } {
    set best $clearance
    set tag_x $x
  }
}
puts [format "tag SRAM at x %.3f um, %.3f um east of the middle, edges %.3f um from the M5 straps" \
  $tag_x [expr { $tag_x - $middle_x }] $best]
place_macro -macro_name [lindex $data_srams 4] -orientation MY \
  -location [list $core_left $south_y]
place_macro -macro_name $tag_sram -orientation R0 \
  -location [list $tag_x $south_y]
place_macro -macro_name [lindex $data_srams 5] -orientation R0 \
  -location [list [expr { $core_right - $sram_width }] $south_y]

check_macros

# Pins on the inner (south) edge: the write group west of the tag SRAM, the read group
# east of it, and clock, reset and scan just west of the tag SRAM
set tag_left $tag_x
set tag_right [expr { $tag_x + $sram_width }]
set_io_pin_constraint -pin_names [get_ports {wr_* init_* inj_*}] \
  -region bottom:[expr { $core_left + $sram_width + 1 }]-[expr { $tag_left - 4 }]
set_io_pin_constraint -pin_names [get_ports {core_clk rst_n scan_*}] \
  -region bottom:[expr { $tag_left - 4 }]-[expr { $tag_left - 1 }]
# The read group's 410 pins need 18.7 um, so they start 0.5 um from the tag SRAM's back, which
# has no pins, and keep 1 um from the east SRAM's pin edge
set_io_pin_constraint -pin_names [get_ports {rd_* evt_*}] \
  -region bottom:[expr { $tag_right + 0.5 }]-[expr { $core_right - $sram_width - 1 }]
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions bottom M5 $core_left $core_right]

# Taps and end caps, with the rows beside the SRAMs cut back by the halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $work/2_floorplan.odb
