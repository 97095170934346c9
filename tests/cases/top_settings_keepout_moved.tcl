# Keep-out 8.64 um west of the monitor's box, where the first resize had it
set keepout_x [expr { $keepout_x - 8.64 }]
