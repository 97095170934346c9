Bank detailed route: the slot beside the tag SRAM
==================================================

With 16 um pin channels in the outer row and the tag SRAM in the middle of the inner row, the
bank's detailed route did not converge (``bank_route.rst``). Every net between the write
group, south-west of the tag SRAM, and the east half of the bank must bend round the tag
SRAM's north-west corner. The outer row's second macro stood 3.7 um west of that corner, so the
nets that climb from the write group's channel had 3.7 um of vertical tracks, and the first
detailed-route iterations left about 12,800, 7,700 and 8,500 violations.

Each idea below was judged at global route, on the same netlist, and then by the first
iterations of detailed route (8 threads).

============================================ ============ ========== ============================
Floorplan                                    Setup at GR  Hold at FF Detailed route, iterations
============================================ ============ ========== ============================
16 um channels, tag SRAM in the middle       -110.9 ps    -36.1 ps   12,816, 7,728, 8,453, 6,027
12 um channels, tag SRAM in the middle       -79.3 ps     +2.3 ps    9,214, 5,078, 5,223, 3,353
Same, routability-driven placement at 0.60   -38.2 ps     -94.0 ps   not run
Same, soft blockage over the slot            -120.3 ps    -3.4 ps    7,488, 3,324, 3,296
12 um channels, tag SRAM 4 um east           +0.1 ps      +5.0 ps    5,587, 1,820, 1,682, 498
============================================ ============ ========== ============================

With 12 um channels and the tag SRAM in the middle the route went on to 976 violations after
13 iterations, 4 to 5 minutes each, and was stopped. Its report after the fifth iteration had
2,386 violations, 2,121 of them in the 20 um by 30 um north-west of the tag SRAM's corner, so we
widened that slot further. Routability-driven placement spread the logic, but one leaf of the
clock tree then reached its flip-flops at 405 ps against a mean of 257 ps at SS, and hold
repair could not recover 94 ps at FF. The soft blockage only moved the same logic next to
the slot.

The stage now uses 12 um pin channels (rows of 10 um after the halos, still above the 10 um
that the pins need), and the tag SRAM 4 um east of the middle. The west slot is 11.7 um and
the east slot, which carries less traffic, 3.7 um. The read group's pins between the tag SRAM
and the east data SRAM have 22 um of edge. SRAM channel use at the end of global route:

===================== ====== ===== ===== ===== ===== =====
Channel               Width  M3    Free  M5    Free  Use
===================== ====== ===== ===== ===== ===== =====
Data 0, data 1        12.0   242   334   89    231   59%
Data 2, data 3        12.0   214   333   125   231   60%
Data 4, tag           32.1   492   892   243   611   49%
Tag, data 5           24.1   344   668   232   455   51%
===================== ====== ===== ===== ===== ===== =====
