# Top floorplan: partitions by the region table, keep-out, ports and taps

source $::env(ROB_ROOT)/flow/scripts/setup.tcl
source $::env(ROB_ROOT)/flow/scripts/sizes.tcl
source $::env(ROB_ROOT)/flow/scripts/top_sizes.tcl
if { $west_column + $bank_width > $keepout_x } {
  utl::error FLW 15 "the west bank column reaches into the keep-out"
}

# Bank abstract for the top's router. The global router halves a layer's capacity over any
# obstruction of the layer below that spans more than one of its cells (room for fat vias),
# so it counted only 4 of the 9 M6 tracks in a cell over the banks, where no via can land.
# The top reads the bank's abstract with its M5 obstruction cut along the router's cell
# boundaries, in both bank columns and both orientations. The cuts are 10 nm wide, so no
# wire or via fits in them. The global route stage checks that the cuts meet its cells.
set route_cell 0.57
set cut_phases_x [list [expr { fmod(-$west_column, $route_cell) }] [expr { fmod(-$east_bank_x, $route_cell) }]]
set cut_phases_y [list [expr { fmod(-$north_bank_y, $route_cell) }] [expr { fmod($bank_height, $route_cell) }]]

proc cut_points { low high phases } {
  global route_cell
  set points {}
  foreach phase $phases {
    set phase [expr { fmod($phase + $route_cell, $route_cell) }]
    for { set point $phase } { $point < $high } { set point [expr { $point + $route_cell }] } {
      if { $point > $low } {
        lappend points $point
      }
    }
  }
  return [concat $low [lsort -real $points] $high]
}

proc cut_spans { low high phases } {
  set spans {}
  set points [cut_points $low $high $phases]
  for { set i 0 } { $i < [llength $points] - 1 } { incr i } {
    set start [expr { $i == 0 ? $low : [lindex $points $i] + 0.005 }]
    set end [expr { $i == [llength $points] - 2 ? $high : [lindex $points [expr { $i + 1 }]] - 0.005 }]
    if { $end - $start > 0.001 } {
      lappend spans [list $start $end]
    }
  }
  return $spans
}

set lef_file [open $::env(ROB_BUILD)/rob_bank/rob_bank.lef r]
set text [read $lef_file]
close $lef_file
set obstruction {^    LAYER M5 ;\n     RECT +(\S+) (\S+) (\S+) (\S+) ;\n}
if { ![regexp -line -indices $obstruction $text whole x_low y_low x_high y_high] } {
  utl::error FLW 14 "the bank abstract has no M5 obstruction"
}
foreach name {x_low y_low x_high y_high} {
  set $name [string range $text {*}[set $name]]
}
# The pin row. The bank's M5 pins lie at its south edge, 0.084 um deep, inside the obstruction,
# and M5 keeps 0.072 um from any shape wider than 0.025 um, more than the 0.048 um between the pins'
# neighbour tracks. On the route of 581b9bc's flow every top wire that reached a pin of the two
# south banks along M5 broke that spacing to the obstruction beside the pin (180 violations in
# every iteration from the tenth on, none of which the router could remove). So the obstruction
# starts at the first of the router's cells above pin_band, and below it the abstract carries the
# bank's own M5 shapes from its final database instead: the wires and vias of its other nets as
# they are. The M5 shapes of each pin's own net there become part of the pin. Carried as
# obstruction they broke the end-of-line keep-out of every top wire that ended on a pin (1,968
# violations after five iterations, flow of c2170c3), and left out, the top's M5 wires to
# neighbouring pins crossed them, where the pin lies on M3 and its net climbs to M5 inside the
# band: sign-off's LVS read nine shorts between neighbouring bank pins' nets (flow of 343947c).
# The first tile rows end at 0.235 and 0.415 um.
set pin_band 0.42
set band_shapes {}
set pin_shapes [dict create]
set def_file [open $::env(ROB_BUILD)/rob_bank/final.def r]
set section ""
set pin_name ""
set via_m5 {VIA45 {0.012 0.023} VIA56 {0.012 0.027} VIA45_1_2_58_58 {0.060 0.023}}
while { [gets $def_file line] >= 0 } {
  if { [regexp {^(NETS|SPECIALNETS) } $line -> section] } {
    continue
  }
  if { [regexp {^END (NETS|SPECIALNETS)} $line] } {
    set section ""
    continue
  }
  if { $section == "" } {
    continue
  }
  if { [regexp {^\s+- (\S+)} $line -> net_name] } {
    set pin_name ""
    regexp {\( PIN (\S+) \)} $line -> pin_name
  }
  if { ![regexp {(?:ROUTED|NEW|FIXED|COVER) (M5|M4) (.*)$} $line -> layer rest] } {
    continue
  }
  set boxes {}
  if { $layer == "M5" && [regexp {^\( (\d+) (\d+)(?: (\d+))? \) \( (\*|\d+) (\*|\d+)(?: (\d+))? \)} $rest -> x0 y0 e0 x1 y1 e1] } {
    if { $x1 == "*" } { set x1 $x0 }
    if { $y1 == "*" } { set y1 $y0 }
    # Half the wire's width across it, and the extension along it
    set e [expr { max([expr { $e0 == "" ? 0 : $e0 }], [expr { $e1 == "" ? 0 : $e1 }]) }]
    set half_x [expr { $x0 == $x1 ? 12 : $e }]
    set half_y [expr { $x0 == $x1 ? $e : 12 }]
    lappend boxes [list [expr { min($x0, $x1) - $half_x }] [expr { min($y0, $y1) - $half_y }] \
                     [expr { max($x0, $x1) + $half_x }] [expr { max($y0, $y1) + $half_y }]]
  } elseif { $layer == "M5" && [regexp {^\( (\d+) (\d+)(?: \d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $rest -> x y a b c d] } {
    lappend boxes [list [expr { $x + $a }] [expr { $y + $b }] [expr { $x + $c }] [expr { $y + $d }]]
  } elseif { [regexp {^\( (\d+) (\d+)(?: \d+)? \) (VIA45\S*|VIA56\S*)} $rest -> x y via] } {
    if { ![dict exists $via_m5 $via] } {
      utl::error FLW 41 "unknown via $via in the bank's final DEF"
    }
    lassign [dict get $via_m5 $via] half_x half_y
    lappend boxes [list [expr { $x - 1000 * $half_x }] [expr { $y - 1000 * $half_y }] \
                     [expr { $x + 1000 * $half_x }] [expr { $y + 1000 * $half_y }]]
  }
  foreach box $boxes {
    lassign $box left bottom right top
    set bottom [expr { $bottom / 1000.0 }]
    set top [expr { min($top / 1000.0, $pin_band) }]
    if { $top > $bottom + 0.001 } {
      set shape [list [expr { $left / 1000.0 }] $bottom [expr { $right / 1000.0 }] $top]
      if { $pin_name == "" } {
        lappend band_shapes $shape
      } elseif { $section == "NETS" } {
        dict lappend pin_shapes $pin_name $shape
      }
    }
  }
}
close $def_file
if { [llength $band_shapes] == 0 } {
  utl::error FLW 42 "no M5 shape of the bank below [format %.3f $pin_band] um in its final DEF"
}
set tiles "    LAYER M5 ;\n"
foreach x [cut_spans $x_low $x_high $cut_phases_x] {
  foreach y [cut_spans $y_low $y_high $cut_phases_y] {
    if { [lindex $y 0] < $pin_band } {
      continue
    }
    append tiles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]]
  }
}
# The bank's shapes are cut along the router's cells like the tiles, since the global route stage
# fails a piece that spans two cells
set band_pieces 0
foreach box $band_shapes {
  lassign $box left bottom right top
  foreach x [cut_spans $left $right $cut_phases_x] {
    foreach y [cut_spans $bottom $top $cut_phases_y] {
      append tiles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]]
      incr band_pieces
    }
  }
}
set text [string replace $text {*}$whole $tiles]
set pin_rects 0
dict for {name shapes} $pin_shapes {
  set rects ""
  foreach box $shapes {
    append rects [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$box]
    incr pin_rects
  }
  set pattern "\n  PIN [string map {[ {\[} ] {\]}} $name]\n.*?\n    PORT\n.*?(\n    END\n)"
  if { ![regexp -indices $pattern $text whole port_end] } {
    utl::error FLW 51 "bank pin $name of the final DEF is not in the abstract"
  }
  set text [string replace $text [lindex $port_end 0] [lindex $port_end 0] "\n      LAYER M5 ;\n$rects"]
}
puts "bank abstract for routing: [llength $band_shapes] M5 shapes of other nets below $pin_band um in $band_pieces pieces,\
  $pin_rects of [dict size $pin_shapes] pins' own nets added to the pins"
set lef_file [open $work/rob_bank.route.lef w]
puts -nonewline $lef_file $text
close $lef_file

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

# Outline. The core is the die, so that the partitions can sit flush with its edges, but
# the bottom and top rows are removed: their rails would lie on the die's edge and lose
# their vias.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if { [$box yMin] == 0 || [$box yMax] >= [um $die_height] } {
    odb::dbRow_destroy $row
  }
}
source $platform/openRoad/make_tracks.tcl
set_layers

# Partitions
set banks {}
foreach cell [get_cells -filter "ref_name == rob_bank"] {
  lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
set release [get_full_name [get_cells -filter "ref_name == rob_release"]]
if { $banks != {u_bank0 u_bank1 u_bank2 u_bank3} || $release != "u_release" } {
  utl::error FLW 12 "unexpected partitions: $banks $release"
}

# Banks 2 and 3 are mirrored (MX), so that every bank's inner edge faces the channel
place_macro -macro_name u_bank0 -orientation R0 -location [list $west_column $north_bank_y] -exact
place_macro -macro_name u_bank2 -orientation MX -location [list $west_column 0] -exact
place_macro -macro_name u_bank1 -orientation R0 -location [list $east_bank_x $north_bank_y] -exact
place_macro -macro_name u_bank3 -orientation MX -location [list $east_bank_x 0] -exact
place_macro -macro_name u_release -orientation R0 -location [list $release_x 0] -exact
check_macros

# Keep-out for the monitor: no cells, and no routing or power on M1 to M7
set block [ord::get_db_block]
set keepout [list [um $keepout_x] [um $keepout_y] \
  [um [expr { $keepout_x + $keepout_size }]] [um [expr { $keepout_y + $keepout_size }]]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows are split around an area that takes no cells, so that no cell, tap or end cap lands
# inside it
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

# Halo round the keep-out, which clears the strip between it and the west banks at its height
clear_rows $block [list [um [expr { $west_column + $bank_width }]] [um [expr { $keepout_y - $keepout_halo }]] \
  [um [expr { $keepout_x + $keepout_size + $keepout_halo }]] [um [expr { $keepout_y + $keepout_size + $keepout_halo }]]]

# The channels between the bank rows are plain channels (Manganite-ROB design specification,
# Floorplan): no cells, only the banks' pins and the wires between them and the crossbar.
# With the top's cells among the banks' pins, detailed route stalled there
# (runs/top_route.rst). The crossbar region keeps its rows at that height.
foreach x [list $west_column $east_bank_x] {
  clear_rows $block [list [um $x] [um $bank_height] [um [expr { $x + $bank_width }]] [um $north_bank_y]]
}

# The channels' mouths into the crossbar region keep 6 um free of cells over the channel's
# height and 4 um either side of it, so that the banks' wires fan out before they meet cells.
# With cells up to the west mouth, the detailed route of the top on the rebuilt bank left 1,131
# of its 1,727 violations after seven iterations within 20 um of it (runs/top_route.rst).
set mouth_depth 6.0
set mouth_margin 4.0
foreach mouth [list [list [expr { $west_column + $bank_width }] [expr { $west_column + $bank_width + $mouth_depth }]] \
  [list [expr { $east_bank_x - $mouth_depth }] $east_bank_x]] {
  set mouth_box [list [um [lindex $mouth 0]] [um [expr { $bank_height - $mouth_margin }]] \
    [um [lindex $mouth 1]] [um [expr { $north_bank_y + $mouth_margin }]]]
  clear_rows $block $mouth_box
  odb::dbBlockage_create $block {*}$mouth_box
}

# The top places no cell over a partition or in a plain channel. Their rows are gone already,
# and the blockages keep the placer's density there at full, so that global placement does not
# pull cells over them.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach x [list $west_column $east_bank_x] {
  odb::dbBlockage_create $block [um $x] [um $bank_height] [um [expr { $x + $bank_width }]] [um $north_bank_y]
}

# East ports at the release partition's pins, in the same order and at the same offsets
set east_pins [concat \
  [ordered_ports egr_data*] [ordered_ports egr_handle*] [ordered_ports egr_err*] \
  [ordered_ports {egr_resp egr_valid egr_ready}] \
  [ordered_ports tok_*] [ordered_ports disp_*]]
set release_master [[ord::get_db] findMaster rob_release]
set edge_x [dict create left 0 right $die_width]
foreach port $east_pins {
  set shape [lindex [[lindex [[$release_master findMTerm $port] getMPins] 0] getGeometry] 0]
  set y [expr { ([$shape yMin] + [$shape yMax]) / 2.0 / [ord::microns_to_dbu 1.0] }]
  set x [dict get $edge_x [dict get $port_edges [lindex [split $port _] 0]]]
  place_pin -pin_name $port -layer M4 -location [list $x $y] \
    -force_to_die_boundary
}

# Engine ports 0 and 1 on M6 on the west edge, four tracks apart and clear of the M6 straps, so
# that the west column's rows, 1 um wide inside the macros' halo, take about one of their
# buffers each. Port 0 lies over bank 2 and port 1 over bank 0, each at least 10 um from the
# channel's height. The banks' pins leave the west channel on M6 over the bank rows next to it,
# and with the ports around mid-height a quarter of those tracks carried port wires
# (scripts/cut_budget.tcl). The pins lie over the west banks, which place_pins counts as
# blocked, so they are placed one by one.
set west_pitch 0.256
set west_blocked [strap_intervals M6 0 $die_height]
set port_span [expr { [llength [ordered_ports eng0_*]] * $west_pitch / (1 - 0.672 / $strap_pitch) }]
set port0_start [expr { 0.016 + $west_pitch * floor(($bank_height - 10 - $port_span) / $west_pitch) }]
set port1_start [expr { 0.016 + $west_pitch * ceil(($north_bank_y + 10) / $west_pitch) }]
place_pins_in_order [ordered_ports eng0_*] [dict get $port_edges eng0] M6 $port0_start $west_pitch $west_blocked
place_pins_in_order [ordered_ports eng1_*] [dict get $port_edges eng1] M6 $port1_start $west_pitch $west_blocked

# Engine ports 2 and 3 on the south edge under the crossbar region, east of the keep-out,
# where their buses pass it, with clock, reset and scan at the west end
set crossbar_west [expr { $keepout_x + $keepout_size + 1 }]
set crossbar_east [expr { $east_bank_x - 1 }]
set_io_pin_constraint -pin_names [get_ports {core_clk rst_n scan_*}] \
  -region bottom:$crossbar_west-[expr { $crossbar_west + 4 }]
set south_edge [dict get $port_edges eng2]
if { [dict get $port_edges eng3] != $south_edge } {
  utl::error FLW 17 "engine ports 2 and 3 share one pin region, so they need one edge"
}
set_io_pin_constraint -pin_names [get_ports {eng2_* eng3_*}] \
  -region $south_edge:[expr { $crossbar_west + 4 }]-$crossbar_east

suppress_message PPL 70
place_pins -hor_layers M6 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
  {*}[strap_exclusions bottom M5 0 $die_width]

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# tapcell gives the columns' short rows end caps only. These are the same tap cell, and a
# row without them would leave its buffers unbiased.
set east_left [um [expr { $die_width - $east_column }]]
set west_right [um $west_column]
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
