# Floorplan sizes in um, shared by the partitions and the top

proc snap { value step } {
  return [expr { round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0 }]
}

proc snap_down { value step } {
  return [expr { round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0 }]
}

set site_width 0.054
set row_height 0.270

# Every level keeps four rows and twenty sites between its core and its die
set core_margin 1.08

# Bank outline from its measured placed area at 53% utilization. The squarest bank that keeps
# the keep-out clear of the west bank column is 8 um taller than wide.
set bank_width [snap 83.3 [expr { 4 * $site_width }]]
set bank_height [snap [expr { $bank_width + 8 }] $row_height]

# Die from the banks, 3:2. The height is rounded down to whole rows so that the channel
# between the bank rows stays within 12 um.
set channel 12.0
set die_height [snap_down [expr { max(2 * $bank_height + $channel, 2 * $bank_width + 28) }] $row_height]
set die_width [snap [expr { 1.5 * $die_height }] [expr { 4 * $site_width }]]

# Release strip along the east edge, width from its measured core area over the die height.
# Revision B gives up one twelfth of this width on the east side.
set release_width [snap 71.1 [expr { 4 * $site_width }]]
set release_height $die_height

# Keep-out for the cluster's monitor, centred a third of the width in and 60 um up
set keepout_size 24.0
set keepout_x [expr { $die_width / 3.0 - $keepout_size / 2 }]
set keepout_y [expr { 60.0 - $keepout_size / 2 }]

# Supply straps: a VDD and VSS pair every pitch on M5 (vertical) and M6 (horizontal),
# counted from the core's edge
set strap_pitch 5.4
set strap_offset 0.3
set strap_width [dict create M5 0.12 M6 0.288]
set strap_spacing [dict create M5 0.072 M6 0.096]
