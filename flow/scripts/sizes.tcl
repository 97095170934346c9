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

# Bank outline. Its core holds the bank's final cell and macro area, 4,101 um2 on the final
# database of b067656, at 53%. Its height comes from the die, whose crossbar region is sized by
# the cut-line budget (Manganite-ROB design specification, Floorplan): with banks 100 um tall
# the region east of the keep-out is 34.5 um wide, against the 25 um at which the nets across
# the keep-out's height would use 60% of the tracks there.
set bank_core_area [expr { 4101 / 0.53 }]
set bank_height [snap 100.0 $row_height]
set bank_width [snap [expr { $bank_core_area / ($bank_height - 2 * $core_margin) + 2 * $core_margin }] \
  [expr { 4 * $site_width }]]

# Die from the banks, 3:2. The height is rounded down to whole rows so that the channel
# between the bank rows stays within 12 um.
set channel 12.0
set die_height [snap_down [expr { 2 * $bank_height + $channel }] $row_height]
set die_width [snap [expr { 1.5 * $die_height }] [expr { 4 * $site_width }]]

# Release strip along the east edge. Its core holds the partition's final area, 7,156 um2 at
# b067656, at 50%. Revision B gives up one twelfth of this width on the east side, so the
# width is a multiple of twelve sites.
set release_core_area [expr { 7156 / 0.50 }]
set release_height $die_height
set release_width [snap [expr { $release_core_area / ($release_height - 2 * $core_margin) + 2 * $core_margin }] \
  [expr { 12 * $site_width }]]

# Keep-out for the cluster's monitor, centred a third of the width in and 60 um up
set keepout_size 24.0
set keepout_x [expr { $die_width / 3.0 - $keepout_size / 2 }]
set keepout_y [expr { 60.0 - $keepout_size / 2 }]

# The keep-out's three open sides keep 2.16 um (eight rows) free of cells. The wires that go
# round it turn at its corners, and with cells packed up to its edges the top's route left
# 2,870 of its 4,228 violations within 10 um of them (runs/top_route.rst).
set keepout_halo 2.16

# Supply straps: a VDD and VSS pair every pitch on M5 (vertical) and M6 (horizontal),
# counted from the core's edge
set strap_pitch 5.4
set strap_offset 0.3
set strap_width [dict create M5 0.12 M6 0.288]
set strap_spacing [dict create M5 0.072 M6 0.096]
