# Timing-driven global placement and scan stitching

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

read_db $work/4_scan.odb
set_layers
read_constraints
check_constraints
check_macros

# The placer's own virtual buffering is not kept, because it strings high-fanout nets into
# chains that the buffer trees of the next stage would have to undo
set density [dict get {rob_bank 0.65 rob_release 0.65 rob 0.60} $level]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# At the top, the skid buffers and the crossbar stand north of the keep-out, where their loads
# are. The placer leaves the skid buffers of ports 2 and 3 and part of port 0's south of it,
# pulled by their pins, and their outputs to all four banks then cross its height on weak
# flip-flop drivers. A group region would hold them, but the placer counts every fixed cell of
# the die against a region's area (GPL-0302, a target density of -0.02) and diverges. Those cells
# move instead to a band 24 um deep north of the keep-out's halo, in the same order, and
# legalization spreads them. The rows south of the keep-out keep the port buffers and repeaters.
if { $level == "rob" } {
  source $::env(ROB_ROOT)/flow/scripts/sizes.tcl
  set block [ord::get_db_block]
  set north_edge [expr { $keepout_y + $keepout_size + $keepout_halo }]
  set region_west [[[$block findInst u_bank0] getBBox] xMax]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(g_ingress|u_crossbar)} [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set y [ord::dbu_to_microns [$box yMin]]
    if { $y >= $north_edge } {
      continue
    }
    set x [expr { max([$box xMin], $region_west) }]
    $inst setLocation $x [um [expr { $north_edge + 0.3 + 24 * $y / $north_edge }]]
    incr moved
  }
  puts "skid buffer and crossbar cells moved north of the keep-out: $moved"
}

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
