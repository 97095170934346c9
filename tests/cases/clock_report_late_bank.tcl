# Slow every cell of bank 1 by 30% on both edges, which puts its registers well over 30 ps behind the top's
set_timing_derate -cell_delay -early 1.30 [get_cells u_bank1/*]
set_timing_derate -cell_delay -late 1.30 [get_cells u_bank1/*]
