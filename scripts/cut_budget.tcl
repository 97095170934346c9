# Cut-line budget of the top: nets across each cut line against the tracks that cross it
#
# openroad -exit -no_init -threads 1 scripts/cut_budget.tcl, with CUT_DB (a placed or routed
# top database) and CUT_OUT (the table, tab-separated) in the environment

foreach name {CUT_DB CUT_OUT} {
  if { ![info exists ::env($name)] } {
    puts stderr "cut_budget: $name is not set"
    exit 2
  }
}
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um { value } { return [expr { int(round($value * [ord::microns_to_dbu 1.0])) }] }
proc microns { value } { return [expr { $value / double([ord::microns_to_dbu 1.0]) }] }

# Routing layers of the top, with the global router's adjustments (setup.tcl, global_route_top.tcl)
set layers {M2 M3 M4 M5 M6 M7}
set adjustment [dict create M2 0.10 M3 0.15 M4 0.0 M5 0.0 M6 0.0 M7 0.0]

# Partitions and the layers they own
set banks {}
set release ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "rob_bank" } {
    dict set banks [$inst getName] [$inst getBBox]
  } elseif { $master == "rob_release" } {
    set release [$inst getBBox]
  }
}
if { [dict size $banks] != 4 || $release == "" } {
  puts stderr "cut_budget: expected four banks and the release partition"
  exit 1
}
set owned [dict create rob_bank {M1 M2 M3 M4 M5} rob_release {M1 M2 M3 M4 M5 M6}]
set blocked_boxes {}
dict for {name box} $banks {
  lappend blocked_boxes [list [dict get $owned rob_bank] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend blocked_boxes [list [dict get $owned rob_release] [$release xMin] [$release yMin] [$release xMax] [$release yMax]]

# Keep-out: the obstruction on M7
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { $keepout == "" } {
  puts stderr "cut_budget: no keep-out obstruction on M7"
  exit 1
}
lappend blocked_boxes [concat [list {M1 M2 M3 M4 M5 M6 M7}] $keepout]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# Supply straps, by layer
set straps [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# Tracks of a layer across a cut: positions along the cut, less those whose wire would touch a
# strap or lie in an area that the layer may not use
proc free_tracks { layer_name axis position low high } {
  global block tech straps blocked_boxes
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set keep [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set shapes [expr { [dict exists $straps $layer_name] ? [dict get $straps $layer_name] : {} }]
  set free 0
  set total 0
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    incr total
    set open 1
    foreach shape $shapes {
      lassign $shape left bottom right top
      if { $axis == "x" } {
        set hit [expr { $track > $left - $keep && $track < $right + $keep && $position >= $bottom && $position <= $top }]
      } else {
        set hit [expr { $track > $bottom - $keep && $track < $top + $keep && $position >= $left && $position <= $right }]
      }
      if { $hit } {
        set open 0
        break
      }
    }
    if { $open } {
      foreach box $blocked_boxes {
        lassign $box owned left bottom right top
        if { $layer_name ni $owned } {
          continue
        }
        if { $axis == "x" } {
          set hit [expr { $track >= $left && $track <= $right && $position > $bottom && $position < $top }]
        } else {
          set hit [expr { $track >= $bottom && $track <= $top && $position > $left && $position < $right }]
        }
        if { $hit } {
          set open 0
          break
        }
      }
    }
    incr free $open
  }
  return [list $total $free]
}

# Pin locations of every signal net, once
set net_pins [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [llength $points] > 1 } {
    dict set net_pins [$net getName] $points
  }
}

# Nets with pins on both sides of the line, whose span along the line meets the cut
proc crossing_nets { axis position low high } {
  global net_pins
  set count 0
  dict for {name points} $net_pins {
    set below 0
    set above 0
    set span_low ""
    set span_high ""
    foreach point $points {
      lassign $point x y
      set across [expr { $axis == "x" ? $y : $x }]
      set along [expr { $axis == "x" ? $x : $y }]
      if { $across < $position } {
        set below 1
      } else {
        set above 1
      }
      if { $span_low == "" || $along < $span_low } {
        set span_low $along
      }
      if { $span_high == "" || $along > $span_high } {
        set span_high $along
      }
    }
    if { $below && $above && $span_high >= $low && $span_low <= $high } {
      incr count
    }
  }
  return $count
}

# A cut: name, the axis along which it runs (x: a horizontal line crossed by vertical wires),
# its position across that axis and its extent along it
proc budget { output name axis position low high } {
  global layers adjustment
  set nets [crossing_nets $axis $position $low $high]
  set capacity 0.0
  set detail {}
  foreach layer_name $layers {
    set direction [[[ord::get_db_tech] findLayer $layer_name] getDirection]
    # A horizontal cut is crossed by vertical wires, and the reverse
    if { ($axis == "x") != ($direction == "VERTICAL") } {
      continue
    }
    lassign [free_tracks $layer_name $axis $position $low $high] total free
    set usable [expr { $free * (1 - [dict get $adjustment $layer_name]) }]
    set capacity [expr { $capacity + $usable }]
    lappend detail [format "%s %d/%d" $layer_name [expr { int($usable) }] $total]
  }
  set use [expr { $capacity > 0 ? 100.0 * $nets / $capacity : 0 }]
  puts $output [format "%s\t%.2f\t%d\t%d\t%.1f\t%s" $name [microns [expr { $high - $low }]] $nets [expr { int($capacity) }] $use [join $detail ", "]]
  puts [format "%-34s %7.2f um %6d nets %6d tracks %6.1f%%  %s" $name [microns [expr { $high - $low }]] $nets [expr { int($capacity) }] $use [join $detail ", "]]
}

# Bank columns and channels from the partitions' positions
set west {}
set east {}
dict for {name box} $banks {
  if { [$box xMin] < $keepout_left } {
    lappend west $box
  } else {
    lappend east $box
  }
}
proc column { boxes } {
  set left [lindex $boxes 0]
  set result [list [$left xMin] [$left xMax]]
  set ys {}
  foreach box $boxes {
    lappend ys [$box yMin] [$box yMax]
  }
  set ys [lsort -integer $ys]
  # bottom, top of the south bank, bottom of the north bank, top
  return [concat $result $ys]
}
lassign [column $west] west_left west_right west_bottom south_top north_bottom west_top
lassign [column $east] east_left east_right
set die [$block getDieArea]

set output [open $::env(CUT_OUT) w]
puts $output "cut\tlength_um\tnets\ttracks\tuse_percent\tlayers (usable/all)"
set middle [expr { ($keepout_bottom + $keepout_top) / 2 }]
budget $output "keep-out height, west of it" x $middle $west_right $keepout_left
budget $output "keep-out height, east of it" x $middle $keepout_right $east_left
# Nets whose pins lie north and south of the keep-out within its own width pass on either side
budget $output "keep-out height, both sides" x $middle $west_right $east_left
budget $output "west channel mouth" y $west_right $south_top $north_bottom
budget $output "east channel west mouth" y $east_left $south_top $north_bottom
budget $output "east channel east mouth" y $east_right $south_top $north_bottom

# The banks' pins reach the crossbar region through the channel and on M6 over the halves of
# the bank rows next to it
set south_middle [expr { ($west_bottom + $south_top) / 2 }]
set north_middle [expr { ($north_bottom + $west_top) / 2 }]
set inside [um 1]
budget $output "west channel mouth, with M6 over the banks" y [expr { $west_right - $inside }] $south_middle $north_middle
budget $output "east channel west mouth, with M6 over the banks" y [expr { $east_left + $inside }] $south_middle $north_middle
budget $output "east channel east mouth, with M6 over the banks" y [expr { $east_right - $inside }] $south_middle $north_middle
budget $output "west bank column's east edge" y [expr { $west_right - $inside }] [$die yMin] [$die yMax]
budget $output "east bank column's west edge" y [expr { $east_left + $inside }] [$die yMin] [$die yMax]
budget $output "east bank column's east edge" y [expr { $east_right - $inside }] [$die yMin] [$die yMax]
foreach {name left right} [list "west bank column" $west_left $west_right "east bank column" $east_left $east_right] {
  set centre [expr { ($left + $right) / 2 }]
  budget $output "M6 over the $name" y $centre [$die yMin] [$die yMax]
  foreach {half bottom top} [list south $west_bottom $south_top north $north_bottom $west_top] {
    budget $output "M7 over the $name, $half" x [expr { ($bottom + $top) / 2 }] $left $right
  }
}
budget $output "release partition's west edge" y [expr { [$release xMin] - $inside }] [$die yMin] [$die yMax]
close $output
