# Scan chains in clock leaf order, sourced in the clock tree stage once the tree is built

set restitch_block [ord::get_db_block]
set restitch_list [file join $::env(ROB_WORK) scan_chains.txt]

# Net behind an input port, past its port buffer
proc restitch_port_net { port } {
  set net [$port getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

proc restitch_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc restitch_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Flip-flops of a chain in order from its scan input, through the buffers that repair may
# have put on a link
proc restitch_trace { block chain } {
  set net [restitch_port_net [$block findBTerm "scan_in\[$chain\]"]]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set run {}
  set seen [dict create]
  while { 1 } {
    set found {}
    set ends 0
    set nets [list $net]
    while { [llength $nets] } {
      set nets [lassign $nets current]
      foreach port [$current getBTerms] {
        if { $port == $out } {
          incr ends
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
          lappend found $inst
        } elseif { [string match BUF* $master] } {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    if { [llength $found] == 0 && $ends == 1 } {
      return $run
    }
    if { [llength $found] != 1 || $ends != 0 || [dict exists $seen [lindex $found 0]] } {
      utl::error FLW 60 "scan_restitch: chain $chain breaks after [llength $run] flip-flops at net [$net getName]"
    }
    dict set seen [lindex $found 0] 1
    lappend run [lindex $found 0]
    set net [[[lindex $found 0] findITerm QN] getNet]
  }
}

# From the scan input on, the nearest flip-flop's leaf group next, each group walked whole
# from its nearest flip-flop on
proc restitch_order { run in_at } {
  set groups [dict create]
  set centres [dict create]
  foreach inst $run {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
    dict set centres $inst [restitch_center $inst]
  }
  set walk {}
  set at $in_at
  while { [dict size $groups] } {
    set best_distance -1
    dict for {leaf members} $groups {
      foreach inst $members {
        set distance [restitch_distance $at [dict get $centres $inst]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best_leaf]
    dict unset groups $best_leaf
    while { [llength $members] } {
      set best_distance -1
      for { set i 0 } { $i < [llength $members] } { incr i } {
        set distance [restitch_distance $at [dict get $centres [lindex $members $i]]]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend walk $inst
      set at [dict get $centres $inst]
    }
  }

  # A chain must not end on the first stage of a reset synchronizer, whose output may be metastable
  if { [string match *reset_sync* [[lindex $walk end] getName]] && [llength $walk] > 1 } {
    set walk [lreplace $walk end-1 end [lindex $walk end] [lindex $walk end-1]]
  }
  return $walk
}

# Scan links between flip-flops on different leaf nets, and their length in um
proc restitch_links { block run } {
  set crossing 0
  set length 0
  foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
    if { [[$from findITerm CLK] getNet] != [[$to findITerm CLK] getNet] } {
      incr crossing
    }
    incr length [restitch_distance [restitch_center $from] [restitch_center $to]]
  }
  return [list $crossing [expr { $length / [$block getDbUnitsPerMicron] }]]
}

proc restitch_write { path chains through } {
  set channel [open $path w]
  puts $channel "# chain N ports length inverting; then position and instance, whose QN holds scan_in inverted position times"
  dict for {chain run} $chains {
    set length [llength $run]
    puts $channel [format {chain %d scan_in[%d] scan_out[%d] length %d inverting %d} $chain $chain $chain \
      $length [expr { $length % 2 }]]
    set position 0
    foreach inst $run {
      puts $channel "  [incr position] [$inst getName]"
    }
  }
  foreach line $through {
    puts $channel $line
  }
  close $channel
}

# Own chains and pass-through lines from the list written at stitching. The chains
# themselves are traced in the database, since a rerun of this stage finds the list
# already rewritten.
if { ![file exists $restitch_list] } {
  utl::warn FLW 61 "$restitch_list not found: scan chains keep their order"
  return
}
set channel [open $restitch_list r]
set own_chains {}
set through {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^chain (\d+) .* through } $line] } {
    lappend through $line
  } elseif { [regexp {^chain (\d+) } $line -> chain] } {
    lappend own_chains $chain
  }
}
close $channel

set placed [dict create]
set chains [dict create]
foreach chain $own_chains {
  set run [restitch_trace $restitch_block $chain]
  dict set placed $chain $run
  set in_at [restitch_center [$restitch_block findBTerm "scan_in\[$chain\]"]]
  dict set chains $chain [restitch_order $run $in_at]
}
set flop_count 0
foreach inst [$restitch_block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flop_count
  }
}
set chained [tcl::mathop::+ 0 {*}[lmap run [dict values $placed] { llength $run }]]
if { $chained != $flop_count } {
  utl::error FLW 62 "scan_restitch: the chains hold $chained of $flop_count scan flip-flops"
}

# Stitch. Nets left unloaded are looked at only once every link is made, since a port
# buffer's net is unloaded in between.
set old_nets {}
dict for {chain run} $chains {
  set net [restitch_port_net [$restitch_block findBTerm "scan_in\[$chain\]"]]
  foreach inst $run {
    set pin [$inst findITerm SI]
    if { [$pin getNet] != $net } {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }

  # Scan output, at the input of its port buffer if it has one
  set port [$restitch_block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set driver [$old getFirstOutput]
  if { $driver != "NULL" && [$old getITermCount] == 1
       && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set pin [[$driver getInst] findITerm A]
    if { [$pin getNet] != $net } {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
    }
  } elseif { $old != $net } {
    lappend old_nets [$old getName]
    $port disconnect
    $port connect $net
  }
}
# Buffers that repair put on the old links and that now drive nothing. They are removed by
# the resizer, round by round back towards their drivers, because it keeps its own list of
# drivers: one deleted from the database under it stopped repair_design with a segmentation
# fault at the release partition.
set nets $old_nets
set removed 0
while { 1 } {
  set buffers {}
  set inputs {}
  foreach name [lsort -unique $nets] {
    set net [$restitch_block findNet $name]
    if { $net == "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] != 1 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lappend buffers [[$driver getInst] getName]
    lappend inputs [[[[$driver getInst] findITerm A] getNet] getName]
  }
  if { $buffers == {} } {
    break
  }
  # remove_buffers with no instance strips every buffer, so the match is counted first
  set cells [get_cells $buffers]
  if { [llength $cells] != [llength $buffers] } {
    utl::error FLW 64 "scan_restitch: [llength $cells] of [llength $buffers] unloaded buffers found by name"
  }
  rsz::remove_buffers_cmd $cells
  foreach name $buffers {
    if { [$restitch_block findInst $name] != "NULL" } {
      utl::error FLW 65 "scan_restitch: unloaded buffer $name was not removed"
    }
  }
  incr removed [llength $buffers]
  set nets $inputs
}
puts "scan_restitch: $removed buffers of the old links removed"

restitch_write [file join $::env(ROB_WORK) scan_chains_place.txt] $placed $through
restitch_write $restitch_list $chains $through
puts [format "%-6s %-8s %-20s %s" chain length "leaf changes" "scan wire um"]
dict for {chain run} $chains {
  lassign [restitch_links $restitch_block [dict get $placed $chain]] placed_crossing placed_length
  lassign [restitch_links $restitch_block $run] crossing length
  puts [format "%-6d %-8d %-20s %s" $chain [llength $run] "$placed_crossing -> $crossing" "$placed_length -> $length"]
}
