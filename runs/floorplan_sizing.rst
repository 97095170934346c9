Floorplan sizes from the measured areas
=======================================

The first cut of the floorplan (banks 86 x 94 um, release 38 x 200 um, die 300 x 200 um)
rested on the plan's estimates of 8,100 um2 per bank and 7,600 um2 for the release
partition. We placed each partition with scan flip-flops and repair, read
``report_design_area``, and resized so that the placed utilization lands on its target.
Utilization here is standard cells, taps and macros over the core, and the core is the
die less 1.08 um on every side.

Measured by ``make place`` in a clean clone of the commit that set these sizes:

=================== =========== ============= ============== ==============
Level               Synthesized Cells placed  Design area    Utilization
                    cells       (no taps)     placed (um2)
=================== =========== ============= ============== ==============
rob_bank            9,367       10,415        3,849          53.0% (53)
rob_release         42,259      43,866        6,645          49.9% (50, <51)
rob                 10,921      12,706        2,181 [1]_     not fixed
=================== =========== ============= ============== ==============

.. [1] Standard cells only. The partitions count as macros at the top.

The bank's placed area (3,849 um2, of which 1,926 um2 are the seven SRAMs) needs a core of
3,849 / 0.53 = 7,262 um2. With the bank 8 um taller than wide, the core is
(a - 2.16)(a + 5.84) = 7,262 um2, which gives a = 83.4 um. Snapped to four sites and whole
rows the bank is 83.376 x 91.530 um.

The die follows from the bank. H = max(2h + 12, 2a + 28) = max(195.06, 194.75) um, rounded
down to whole rows so that the channel between the bank rows stays within 12 um, gives
H = 194.94 um, and W = 1.5 H = 292.464 um. The keep-out then spans x = 85.49 to 109.49 um,
2.1 um clear of the west bank column.

The release partition, as first measured, needed 6,416 / 0.50 = 12,832 um2 of core, a
strip 68.904 um wide. Its RTL was then restructured for timing, and the parallel lookup of
the buffered link brought it to 6,645 um2, which filled that strip to 51.6% and would have
put revision B at 56.5%. At 6,645 / 0.50 = 13,290 um2 over the core height of 192.78 um the
core is 68.9 um wide, so the strip is now 71.28 um wide (snapped to four sites), and the
run above fills it to 49.9%. Revision B takes 5.94 um off its east side and leaves 63.18 um
of core, which puts the same cells at 54.6%.

The release partition does not sit flush with the east edge. A column of rows 2.16 um
wide lies between them and holds the top's buffers for the 355 east ports, one per port.
Flush with the edge, those buffers could only go west of the partition, and each port net
crossed the 69 um strip twice. The width is set by the rows. tapcell keeps them 1 um clear
of the partition, which after snapping to the site leaves 21 sites (1.134 um) per row. Two
end caps take 4 sites, and the remaining 17 sites (0.918 um) hold two buffers as large as
BUFx4f (8 sites each). The ports are 0.48 um apart, so the column needs 0.56 buffers per
row on average, and the legalizer can keep every buffer beside its port. The next width
down on the 0.144 um grid, 2.016 um, leaves 14 free sites and one BUFx4f per row. Keeping
the width a multiple of 0.144 um moves the banks by whole tracks. The column comes out of
the crossbar region, so the release partition starts at x = 219.024 um.

The east bank column ends one channel (11.95 um after snapping) short of the release
partition, at x = 207.07 um, so the crossbar region runs from 83.4 to 123.7 um and is
40.3 um wide instead of the planned 78 um.

===================== ================ ================
Size                  First cut (um)   This run (um)
===================== ================ ================
Bank                  86 x 94          83.376 x 91.530
Release partition     38 x 200         71.280 x 194.940
Die                   300 x 200        292.464 x 194.940
Crossbar region       78               40.3
Port buffer column    none             2.16
===================== ================ ================

The release partition came out at about twice the plan's 22,000 cells, and this is what
squeezes the crossbar region. Ports 2 and 3 (570 pins) do not fit on the 14 um of south
edge east of the keep-out at two tracks apart, so they use the whole south edge of the
crossbar region, and clock, reset and scan take its west end.

Revision B takes its strip from the die's east edge and the release partition's east side
together. The release partition keeps x = 219.024 um and narrows to 65.34 um, and the
column moves west with the edge and keeps its 2.16 um, so the utilization above still
holds. Note that the M5 strap pair that feeds the column today falls partly outside the
narrower die, so revision B must give the column its own supply straps.
The sizes must be derived again once the RTL is frozen, because every change of a
partition's area moves them.
