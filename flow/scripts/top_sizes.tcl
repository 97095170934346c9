# Top floorplan sizes in um, after sizes.tcl: partition places and port edges

# The release partition stops one narrow column short of the east edge, and the column's
# rows take the east ports' buffers. Flush with the edge, the nearest rows would lie west of
# the partition, and every east port net would cross it twice.
set east_column 2.16
set release_x [expr { $die_width - $east_column - $release_width }]

# Engine ports 0 and 1 enter on the west edge over the west banks, where no cell can stand,
# so the west bank column stands one narrow column in from the west edge as well, and its
# rows take those ports' buffers. With the buffers beside their loads instead, the wire
# across the bank loaded each port's outside driver with about 50 fF (runs/top_route.rst).
# The width is a multiple of 0.144 um, so that the banks' M3 and M5 pins stay on the top's
# tracks, and the column stops short of the keep-out.
set west_column 2.016

# The east bank column ends one channel short of the release partition, and its x is a
# multiple of 0.144 um so that the banks' M3 and M5 pins stay on the top's tracks.
# Rounding it up keeps the read-return channel within 12 um.
set east_bank_x [expr { ceil(($release_x - $channel - $bank_width) / 0.144) * 0.144 }]
set north_bank_y [expr { $die_height - $bank_height }]

# Die edge of each port group
set port_edges [dict create eng0 left eng1 left eng2 bottom eng3 bottom egr right tok right disp right]
