# Setup repair by drive strength, for an ECO that routes every signal net again. Each pass
# takes the cells on the worst paths whose output slew is largest and tries the next larger
# drive of the same function and threshold voltage, kept where the total negative slack at SS
# improves and the worst slack does not fall. The larger cells are legalized and their nets routed with the rest of the ECO.
# The resizer's own setup repair stops with a fault (signal 11 in SizeUpMove) on the routed
# database with read parasitics, so the moves are made here with replace_cell.

# The drives of one function and flavour, smallest first, by the figure after the x
proc drive_ladder { master } {
  if { ![regexp {^(.+?)x(\d+)(p\d+)?(f|DC)?_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction suffix flavour] } {
    return {}
  }
  set ladder {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if { [dict exists $ladder $name] } {
      continue
    }
    if { [regexp "^${base}x(\\d+)(p(\\d+))?(f|DC)?_ASAP7_75t_$flavour\$" $name -> w - fr sfx] } {
      # The platform bars the fractional drives (x1p*, xp*)
      if { $fr != "" } {
        continue
      }
      set drive [expr { $w + ($fr == "" ? 0 : "0.$fr") }]
      dict set ladder $name $drive
    }
  }
  set sorted {}
  foreach {name drive} [lsort -stride 2 -index 1 -real $ladder] {
    lappend sorted $name
  }
  return $sorted
}

set size_margin 5.0
set resized 0
for { set pass 0 } { $pass < 6 && [sta::worst_slack -max -corner slow] < $size_margin } { incr pass } {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $size_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell == "" } {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { [regexp {^(clkbuf|clkload|delaybuf|clkbuf_feed|hold)} $name] || [regexp {^(ICG|DFF|SDF|DHL|HB)} $master] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { ![dict exists $candidates $name] || [dict get $candidates $name] < $slew } {
        dict set candidates $name $slew
      }
    }
  }
  set count 0
  foreach {name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $candidates] 0 79] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set ladder [drive_ladder $master]
    set at [lsearch -exact $ladder $master]
    if { $at < 0 || $at + 1 >= [llength $ladder] } {
      continue
    }
    # A size is kept where the total negative slack improves and the worst slack does not fall
    set worst [sta::worst_slack -max -corner slow]
    set total [total_negative_slack -corner slow -max]
    set best $master
    foreach bigger [lrange $ladder [expr { $at + 1 }] [expr { $at + 3 }]] {
      replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
      set slack [sta::worst_slack -max -corner slow]
      set sum [total_negative_slack -corner slow -max]
      if { $sum > $total + 0.5 && $slack >= $worst - 0.05 } {
        set worst [expr { max($worst, $slack) }]
        set total $sum
        set best $bigger
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if { $best != $master } {
      incr count
    }
  }
  incr resized $count
  puts [format "size pass %d: %d cells larger, setup %.1f ps at SS (TNS %.1f ps), hold %.1f ps at FF" $pass \
    $count [sta::worst_slack -max -corner slow] [total_negative_slack -corner slow -max] \
    [sta::worst_slack -min -corner fast]]
  if { $count == 0 } {
    break
  }
}
puts "cells resized: $resized"
