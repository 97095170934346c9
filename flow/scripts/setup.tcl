# Libraries, constraints and checks shared by the OpenROAD stages

set level $::env(ROB_LEVEL)
set work $::env(ROB_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

# Runs repeat exactly only at a fixed thread count, which make pins per stage
if { [info exists ::env(ROB_THREADS)] } {
  set_thread_count $::env(ROB_THREADS)
} else {
  set_thread_count 4
}

# Technology and cells, read only when a stage starts from the netlist
proc read_physical { } {
  global platform level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  if { $level == "rob" } {
    foreach partition {rob_bank rob_release} {
      read_lef $::env(ROB_BUILD)/$partition/$partition.lef
    }
  }
}

# Slow corner, unless a stage of one corner asks for another
set lib_corner SS
if { [info exists ::env(ROB_LIB_CORNER)] } {
  set lib_corner $::env(ROB_LIB_CORNER)
}
set view_corner [dict get {SS slow TT typical FF fast} $lib_corner]
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if { $level == "rob" } {
  foreach partition {rob_bank rob_release} {
    read_liberty $::env(ROB_BUILD)/$partition/${partition}_${view_corner}.lib
  }
}

# Settings that the database does not keep
proc set_layers { } {
  global level top_layer
  set top_layer [dict get {rob_bank M5 rob_release M6 rob M7} $level]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25

  # The platform's list, plus DFFHQx4, which has no scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Read the SDC and fail on any object that it names but does not find
proc read_constraints { } {
  set sdc $::env(ROB_SDC)
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if { [regexp {STA-\d+.*(not found|no match|matches nothing)} $line] } {
      utl::error FLW 1 "Constraint matches nothing: $line"
    }
  }

  # An SDC that sets no derate gets the 5% OCV here, and 10% on the typical-only SRAM view
  set channel [open $sdc r]
  set text [read $channel]
  close $channel
  if { ![regexp {set_timing_derate} $text] } {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
  }

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Fail on any register input or output that no clock or delay constrains. The flow's view
# puts core_clk and scan_clk on every register, so several clocks on a pin are expected.
proc check_constraints { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [utl::teeStringEnd]
  if { [regexp -nocase {unconstrained|no clock|combinational loop} $report] } {
    utl::error FLW 2 "check_setup found problems:\n$report"
  }
}

# Every supply pin of every instance must sit on a supply net
proc check_supplies { } {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if { $unconnected > 0 } {
    utl::error FLW 3 "$unconnected supply pins are not connected"
  }
}

proc connect_supplies { } {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Macros must be fixed inside the die (SRAMs inside the core), on the manufacturing grid,
# and apart from each other
proc check_macros { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set errors 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if { ![$macro isFixed] } {
      puts "macro $name is not fixed"
      incr errors
    }
    set area [expr { [[$macro getMaster] getName] == "fakeregfile_128x64" ? $core : $die }]
    if { [$box xMin] < [$area xMin] || [$box yMin] < [$area yMin]
         || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax] } {
      puts "macro $name lies outside its area"
      incr errors
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $macros {
      if { $other == $macro } {
        continue
      }
      set box2 [$other getBBox]
      if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
           && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
        puts "macro $name overlaps [$other getName]"
        incr errors
      }
    }
  }
  if { $errors > 0 } {
    utl::error FLW 4 "$errors illegal macro placements"
  }
  return $macros
}

proc um { value } {
  return [ord::microns_to_dbu $value]
}

# Supply strap pairs of a layer between two coordinates, as {low high} with some clearance
proc strap_intervals { layer from to } {
  global strap_width strap_spacing strap_pitch strap_offset
  set intervals {}
  set pair [expr { 2 * [dict get $strap_width $layer] + [dict get $strap_spacing $layer] }]
  for { set start [expr { $from + $strap_offset }] } { $start < $to } { set start [expr { $start + $strap_pitch }] } {
    lappend intervals [list [expr { $start - 0.1 }] [expr { $start + $pair + 0.1 }]]
  }
  return $intervals
}

# place_pins arguments that keep pins off the supply straps of a layer along one edge
proc strap_exclusions { edge layer from to } {
  set arguments {}
  foreach interval [strap_intervals $layer $from $to] {
    lappend arguments -exclude [format "%s:%.3f-%.3f" $edge {*}$interval]
  }
  return $arguments
}

# Pins in the given order on one edge, from a fixed offset at a fixed pitch, skipping the
# blocked intervals, so that the order and the offsets stay when the opposite edge moves
proc place_pins_in_order { ports edge layer start pitch { blocked {} } } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set position $start
  foreach port $ports {
    foreach interval $blocked {
      while { $position >= [lindex $interval 0] && $position <= [lindex $interval 1] } {
        set position [expr { $position + $pitch }]
      }
    }
    switch $edge {
      left { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
      right { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      bottom { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      top { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

# Port names of a pattern, buses in bit order
proc ordered_ports { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
