# Setup repair by threshold voltage only. The Vt flavours of a cell share its layout, so the
# swaps need no new wires, and the extracted parasitics stay valid. Cells on the worst paths
# move one step faster each pass (R to L to SL), while the SLVT share stays under 30%.
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master] } {
    incr cells
    if { [string match *_SL $master] } {
      incr slvt
    }
  }
}
set slvt_limit [expr { int(0.30 * $cells) }]
# The swaps aim 5 ps above zero: sign-off's own extraction read the bank 2.8 ps worse than this
# stage's (setup +1.5 ps here, -1.3 ps at sign-off, on the flow of 017aa71)
set vt_margin 5.0
set swaps 0
for { set pass 0 } { $pass < 8 && [sta::worst_slack -max -corner slow] < $vt_margin } { incr pass } {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $vt_margin] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == "" } {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { [regexp {^(clkbuf|clkload|delaybuf|clkbuf_feed)} $name] || [string match ICG* $master] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour] } {
        dict set candidates $name [expr { $flavour == "R" ? "${base}L" : "${base}SL" }]
      }
    }
  }
  set count 0
  dict for {name target} $candidates {
    if { [string match *_SL $target] } {
      if { $slvt >= $slvt_limit } {
        continue
      }
      incr slvt
    }
    if { [get_lib_cells -quiet */$target] != "" } {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
      incr count
    }
  }
  incr swaps $count
  puts [format "pass %d: %d swaps, setup %.1f ps at SS, hold %.1f ps at FF" $pass $count \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  if { $count == 0 } {
    break
  }
}
puts "Vt swaps: $swaps, SLVT cells $slvt of $cells"
