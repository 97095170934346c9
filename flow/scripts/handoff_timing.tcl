# Timing of a hand-off netlist at one mode and corner, in OpenSTA

set level $::env(ROB_LEVEL)
set handoff $::env(ROB_HANDOFF)
set mode $::env(ROB_MODE)
set corner $::env(ROB_LIB_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Cells, SRAM and partitions at the corner
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if { $level == "rob" } {
  foreach partition {rob_bank rob_release} {
    read_liberty $::env(ROB_HANDOFF_ROOT)/$partition/${partition}_$corner.lib
  }
}

read_verilog $handoff/$level.v
link_design $level
read_spef $handoff/${level}_$corner.spef
read_sdc $handoff/${level}_$mode.sdc

# Every driver with a load must carry parasitics. The clock tree's dummy loads drive no net.
set report $::env(ROB_TIMING_REPORT)
report_parasitic_annotation -report_unannotated > $report.annotation
set channel [open $report.annotation r]
set annotation [read $channel]
close $channel
file delete $report.annotation
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if { $net == "" } {
    set net [get_nets -quiet $name]
  }
  if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend missing $name
  }
}
if { $missing != {} } {
  error "[llength $missing] drivers without parasitics in ${level}_$corner.spef, for example [lrange $missing 0 4]"
}

set summary [open $report w]
puts $summary "$level mode $mode corner $corner, netlist $level.v, parasitics ${level}_$corner.spef, constraints ${level}_$mode.sdc"
puts $summary ""
foreach {check side} {setup max hold min} {
  puts $summary [format "%-6s worst %9.1f ps  total %10.1f ps  failing endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}
puts $summary [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

puts $summary ""
close $summary
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $report
