# Top floorplan of revision B: revision A's partitions, keep-out and pins on a die narrowed by the strip

source $::env(ROB_ROOT)/flow/scripts/setup.tcl
source $::env(ROB_ROOT)/flow/scripts/sizes.tcl
source $::env(ROB_ROOT)/flow/scripts/revision_b.tcl

# The banks stand where they stood in revision A, so the routing copy of the bank abstract, cut
# along the router's cells from the die's origin, is revision A's (make copies it into the folder)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $work/rob_bank.route.lef
read_lef $::env(ROB_BUILD)/rob_release/rob_release.lef
read_verilog $work/1_synth.v
link_design rob
read_constraints
check_constraints

set revision_a [read_revision_a]
set old_die [$revision_a getDieArea]
set old_release [[$revision_a findInst u_release] getBBox]
set strip [strip_of [$old_release getDX]]

# Revision B's release partition must be revision A's less the strip
set release_master [[ord::get_db] findMaster rob_release]
if { [$release_master getWidth] != [$old_release getDX] - $strip || [$release_master getHeight] != [$old_release getDY] } {
  utl::error FLW 77 "the release abstract is [microns [$release_master getWidth]] x [microns [$release_master getHeight]] um,\
    not revision A's partition less the strip"
}

# Outline: revision A's die less the strip. The core is the die, and the bottom and top rows are
# removed, as in revision A.
set die_width [microns [expr { [$old_die dx] - $strip }]]
set die_height [microns [$old_die dy]]
utl::info FLW 78 "die $die_width x $die_height um, [microns $strip] um given up on the east side"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == 0 || [$box yMax] >= [um $die_height] } {
    odb::dbRow_destroy $row
  }
}
source $platform/openRoad/make_tracks.tcl
set_layers

# Partitions at revision A's origins and orientations
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_release} {
  set old [$revision_a findInst $name]
  set inst [$block findInst $name]
  if { $old == "NULL" || $inst == "NULL" } {
    utl::error FLW 12 "partition $name is missing in revision A or in the netlist"
  }
  $inst setOrient [$old getOrient]
  $inst setLocation {*}[$old getLocation]
  $inst setPlacementStatus LOCKED
}
check_macros

# Keep-out at revision A's coordinates: the one box that revision A obstructs on every layer
# from M1 to M7
set boxes {}
foreach obstruction [$revision_a getObstructions] {
  set box [$obstruction getBBox]
  dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keepout {}
dict for {box layers} $boxes {
  if { [lsort $layers] == {M1 M2 M3 M4 M5 M6 M7} } {
    lappend keepout $box
  }
}
if { [llength $keepout] != 1 } {
  utl::error FLW 79 "revision A obstructs [llength $keepout] boxes on M1 to M7, not one keep-out"
}
set keepout [lindex $keepout 0]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
utl::info FLW 80 "keep-out at ([join [lmap value $keepout { microns $value }] {, }]) um"

proc clear_rows { block box } {
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $top || [$row_box yMax] <= $bottom
      || [$row_box xMin] >= $right || [$row_box xMax] <= $left } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_step [$row getSpacing]
    set orient [$row getOrient]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { max(0, $left - $row_left) / $site_step }]
    set east_start [expr { $row_left + int(ceil(double(max(0, $right - $row_left)) / $site_step)) * $site_step }]
    set east_sites [expr { max(0, $row_right - $east_start) / $site_step }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $site_step
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_step
    }
  }
}
clear_rows $block $keepout

# Halo round the keep-out, out to the west banks' east edge
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set halo [um $keepout_halo]
set west_bank [[$block findInst u_bank0] getBBox]
clear_rows $block [list [$west_bank xMax] [expr { $keepout_bottom - $halo }] \
  [expr { $keepout_right + $halo }] [expr { $keepout_top + $halo }]]

# Plain channels between the bank rows, and no top cell over a partition
set channels {}
foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
  set north_box [[$block findInst $north] getBBox]
  set south_box [[$block findInst $south] getBBox]
  lappend channels [list [$north_box xMin] [$south_box yMax] [$north_box xMax] [$north_box yMin]]
}
foreach channel $channels {
  clear_rows $block $channel
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach channel $channels {
  odb::dbBlockage_create $block {*}$channel
}

# Pins from revision A's database
copy_pins $revision_a $strip

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# The port buffer columns' short rows need tap cells, as in revision A
set east_left [[[$block findInst u_release] getBBox] xMax]
set west_right [$west_bank xMin]
set tapped_rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] == "TAPCELL_ASAP7_75t_R" } {
    if { [$box xMin] >= $east_left } {
      dict set tapped_rows east,[$box yMin] 1
    } elseif { [$box xMax] <= $west_right } {
      dict set tapped_rows west,[$box yMin] 1
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $east_left && ![dict exists $tapped_rows east,[$box yMin]] } {
    utl::error FLW 13 "row [$row getName] beside the east edge has no tap cell"
  }
  if { [$box xMax] <= $west_right && ![dict exists $tapped_rows west,[$box yMin]] } {
    utl::error FLW 16 "row [$row getName] beside the west edge has no tap cell"
  }
}

write_db $work/2_floorplan.odb
