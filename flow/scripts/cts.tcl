# Clock tree, setup and hold repair, and legalization

source $::env(ROB_ROOT)/flow/scripts/corners.tcl

read_db $work/5_place.odb
set_layers
read_constraints
check_constraints

# The tree builder would give the SRAMs a macro tree of their own, which clocks them well
# ahead of the flops and costs hold buffers on every SRAM input. Their clock pins are taken
# off the clock net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {rclk wclk} } {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clock_pins]"

# Tree. scan_clk shares the port and stops the tree builder (CTS-0114), so it is dropped
# until the SDC is read again.
delete_clock [get_clocks scan_clk]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The SRAMs must see every edge, so only the ungated part of the register tree serves them
proc gated { net } {
  while { [set driver [driver_of $net]] != "" } {
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Nets two buffers above the ungated leaves, each with its driver's location
set branches {}
foreach inst [$block getInsts] {
  if { ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if { $leaf == "NULL" || [gated $leaf] } {
    continue
  }
  set branch [[[[driver_of $leaf] getInst] findITerm A] getNet]
  set branch [[[[driver_of $branch] getInst] findITerm A] getNet]
  set driver [driver_of $branch]
  if { $driver != "" } {
    dict set branches [$branch getName] [list $branch [$driver getBBox]]
  }
}
puts "register tree branches: [dict size $branches]"

# Each SRAM gets a BUFx16f beside its clock pins, two levels above the leaves, so that it is
# clocked with its flip-flops. The clock pins take 25 fF each and sit at the far end of the
# macro. On the nearest leaf net they were clocked 60 ps late, and behind a BUFx8 on the
# next level up still 40 ps late.
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  set macro [sta::sta_to_db_inst $sram]
  set pin [[$macro findITerm wclk] getBBox]
  set best ""
  set best_distance 0
  dict for {branch_name branch} $branches {
    set driver [lindex $branch 1]
    set distance [expr { abs([$driver xCenter] - [$pin xCenter]) + abs([$driver yCenter] - [$pin yCenter]) }]
    if { $best == "" || $distance < $best_distance } {
      set best [lindex $branch 0]
      set best_distance $distance
    }
  }
  foreach name {rclk wclk} {
    [$macro findITerm $name] connect $best
  }
  set loads [get_pins -of_objects $sram -filter "lib_pin_name == rclk || lib_pin_name == wclk"]

  # Just off the pin edge, on the side that the pins face
  set outline [$macro getBBox]
  set edge [expr { 2 * [$pin xCenter] < [$outline xMin] + [$outline xMax] ? -1.5 : 1.5 }]
  set location [list [expr { [ord::dbu_to_microns [$pin xCenter]] + $edge }] \
    [ord::dbu_to_microns [$pin yCenter]]]
  set buffer_name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [string map {.u_macro ""} [get_full_name $sram]] _]
  insert_buffer -net [$best getName] -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_L \
    -location $location -buffer_name $buffer_name
  puts [format "%s on %s, %.1f um from its driver" $buffer_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Port delays now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "before repair: setup %.1f ps at SS, hold %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Electrical repair of the tree's surroundings
repair_design

# Setup at SS, then hold at FF. The hold margin of 5 ps is what flat timing at the top loses
# against the block alone. The SDC's 8 ps of hold uncertainty already covers the estimate.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5

# Legalization
detailed_placement
check_placement -verbose
check_macros
connect_supplies
check_supplies

write_db $work/6_cts.odb

# Reports
estimate_parasitics -placement
set prefix $work/reports/cts
source $::env(ROB_ROOT)/flow/scripts/stage_report.tcl
