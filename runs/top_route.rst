Top level: global route overflow over the bank columns
======================================================

The top was taken through its clock tree and global route once, on bank views written from
the placed bank (a dry run ahead of the routed partitions, 2026-12-22, with the flow at
37f0a88). Its logs and databases were on a build machine that was replaced, so only the
figures below, copied from them at the time, remain. The top has not been run again on the
routed partitions' views.

The clock tree built one trunk from ``core_clk`` with a BUFx16f feed per partition clock pin.
After nine root delay buffers the top's flip-flops sat at about 505 ps at SS, the partitions'
measured insertion delays were met within 12 ps, and hold repair at FF added 3,587 buffers.

Global route then stopped on overflow (GRT-0116):

====================================================== ================= =========== ===========
Global route settings                                  Total overflow    M6          M4
====================================================== ================= =========== ===========
Flow adjustments (M2 0.10, M3 0.15, M6 and M7 0.25)    115,786           63,563      27,005
M4 to M7 at 0, five congestion iterations              69,001            not kept    not kept
====================================================== ================= =========== ===========

The congestion map shows the overflow in horizontal edges over both bank columns (x from 0
to 180 um, y from 20 to 160 um). The top may route only on M6 and M7 over a bank (the banks
use M1 to M5), and M6 is the only horizontal layer there. Three bundles cross those columns
from west to east: engine ports 0 and 1 from the west edge to the crossbar (about 570 wires),
the west banks' read returns to the release partition (768 wires), and the crossbar's writes
to the east banks. With about 3,000 M6 tracks over the die's 195 um height (64 nm pitch), less the supply straps,
the demand is near the whole layer, and it is concentrated over the banks' middle rows,
where the crossbar sits.

The top will not route without a change to its floorplan or to the traffic plan. What we would
try next, judged at global route each time:

* Pins of the west banks' read returns on their east edges, so that the 768 wires leave each
  bank toward the crossbar channel and not over the bank.
* The crossbar between the bank columns, with engine ports 0 and 1 brought along the 12 um
  channel between the bank rows on M4 and M5 as well as M6.
* Bank outlines with their pins spread over two edges, so that the bundles cross the channel
  rather than the bank.

Dry runs with the pins moved
----------------------------

The top was placed again on views written from the placed partitions (flow of 9ca58ab), and
only global route was run, with M4 to M7 at no adjustment and ten congestion iterations. Each
idea was judged by the total overflow:

=================================================================== ================
Floorplan                                                           Total overflow
=================================================================== ================
Pins as planned                                                     21,549
Engine ports 0 and 1 four tracks apart, read-return OR gates        25,652
fenced in the channel beside the release partition
Same ports, OR gates fenced where the channels meet                 22,783
=================================================================== ================

Neither idea helped, so the plan's floorplan stands. The overflow map of the first run shows
why. The horizontal overflow lies in a band 20 um wide over the west banks' read groups
(x from 60 to 80 um) at every height, and a weaker one over the east banks' west edges.
Across that band run engine ports 0 and 1 (570 wires), the crossbar's writes to the west banks
(568) and the west banks' read returns (768), about 1,900 wires. Over a bank the router counts
4 M6 tracks in each cell of its 0.57 um grid, where the layer has 8 or 9. Taking the M6
supply straps off raised the layer's capacity by only 16% (601,946 to 699,435), so the straps
are not what halves it. With 4 tracks a cell, M6 over the whole height and the channel's
M2 and M4 give about 1,870 tracks across that band, which is less than the bundles need.
With the layer's real tracks they would use about 56%.

A detailed route of the first dry run, started from the overflowed global route on 4 threads,
left 57,381 violations after its first iteration (13 minutes) and 53,763 halfway through the
second, and was stopped.

The top's global route stage now keeps its overflow and reports it, and detailed routing and
sign-off judge what is left (``global_route_top.tcl``). The floorplan change that would take
the overflow away needs the banks' pins on a side edge. The bank is one master, and the west
column wants its write and read groups on the edge that faces the crossbar while the east
column wants the read group on the opposite edge. A column mirrored in x would do it, but a
mirrored bank's M3 and M5 pins cannot both land on the top's tracks, since the bank's width
would have to be an odd multiple of 24 nm and of 18 nm at once.

First routed top (flow of 235ebc7)
----------------------------------

The top was built from synthesis on the routed partitions' views (bank and release partition
of 9ca58ab). The clock tree put the top's flip-flops at 409 to 479 ps at SS and the partition
clock pins at 209 ps (banks) and 149 ps (release partition), and ended at -65.8 ps of setup
and -8.6 ps of hold at FF with 3,317 hold buffers. Global route overflowed as in the dry runs
(27,937). Its repair on the overflowed route had not finished the first pass of
``repair_design`` after 20 minutes, so the stage no longer repairs. Detailed route ran six
iterations on 14 threads, about 10 minutes each:

================ ========= ========= ========= ========= ========= =========
Iteration        0         1         2         3         4         5
Violations       72,021    65,068    65,540    62,358    61,172    60,773
================ ========= ========= ========= ========= ========= =========

The stage's DRC report lists 34,920 of them, since it stops at 10,000 of one type (shorts and
end-of-line keep-out each reach that). The routed
clock tree is far from the tree that was built: the top's flip-flops sit at 462 to 590 ps at
SS and the bank clock pins at 267 to 308 ps, because the clock nets take the same detours as
the data. The Vt-only ECO (177 swaps) changed setup from -239.1 to -233.7 ps.

The whole sign-off run of the top failed slack (setup -264.7 ps at SS from ``eng1_valid`` to a
skid buffer's clock gate, hold -88.7 ps at FF inside the skid buffers on 509 endpoints, from
the clock skew above) and electrical (3,386 pins over the slew limit at SS, worst 1.34 ns, on
nets that the stage left unrepaired), beside the routing misses.

What we would try next: move the bank pins to the banks' side edges with a bank floorplan of
two masters' worth of pin plans (a west and an east bank, same netlist), so that the crossbar's
writes and the read returns leave each bank toward their targets and not over the bank; then
repair on a route without overflow.

The same run failed static IR drop: 5.37% on VDD and 5.25% on VSS against the top's 1.5%, worst
over bank 1 (163.1, 149.2 um), with the supplies taken at the top's 30 M7 pin shapes. The top's
M7 straps are 0.544 um wide every 10.8 um, and the banks draw through the M5 to M6 vias of
their own grid.

The voltage files of that run show where the figure comes from. Each partition appears there
as a single node in its middle, which carries the partition's whole power, and the worst four
nodes of the run are the four banks' (0.6624 to 0.6648 V on VDD). The next worst node is a
cell of the top at 0.6951 V, a drop of 0.70%. A bank draws its current over its 83 x 92 um of
cells and through 15 M5 straps a net, and its own run judges that grid, so the 5.4% is the
drop into one node of a 0.12 um M5 strap, not a drop that the bank's cells see. The item
stands in ``signoff/pending`` as a fault of the check, and ``scripts/ir_cells.py``
(``make ir-cells``, part of ``make signoff-checks``) reads the top's own cells from the same
run against the top's 1.5%.

M6 over the banks: the router's fat-via derate
----------------------------------------------

The global router counted 4 of the 9 M6 tracks in a cell of its grid over a bank, where M7,
with the same pitch, kept all 9. The cause is a derate inside FastRoute: a layer whose default
via is wider than 0.8 of its pitch counts as a transition layer, and its capacity is halved in
every cell that lies over an obstruction of the layer below, to leave room for fat vias. The
M6 landing of VIA67 is 54 nm long against a 64 nm pitch, so M6 is such a layer, and the bank's
abstract obstructs M5 over the whole bank. Over a bank no via can land on M5 at all, so the
derate only takes tracks away. Dry runs of the global route alone on the top's database of
235ebc7, reading the resources that the router reports before routing (M4 to M7 at no
adjustment):

======================================================= ============== ==============
Bank abstract                                           M6 resources   M5 resources
======================================================= ============== ==============
As written (one M5 obstruction over the bank)           599,658        434,392
M5 obstruction removed (not routable, a probe only)     1,018,648      916,336
M5 obstruction cut into pieces of one routing cell      1,018,648      431,779
======================================================= ============== ==============

The top now reads a copy of the bank's abstract whose M5 obstruction is cut along the router's
0.57 um cell boundaries for both bank columns and both orientations (``floorplan_rob.tcl``,
written to ``build/rob/rob_bank.route.lef``). The cuts are 10 nm wide, so neither a wire nor a
via fits in them, and the hand-off LEF is unchanged. The global route stage fails if any piece
spans more than one cell of the router's grid. On the same database, with ten congestion
iterations, the overflow fell from 27,937 to 2,337, all of it at the west end of the channel
between the west banks.

That rest came from the port buffers of engine ports 0 and 1. Their pins lie on M6 over the
west banks from y = 61 to 134 um, and legalization put all 568 input buffers at the west end
of the channel (x from 3 to 4 um), so 568 wires turned into a 12 um channel on M7. The top's
placement stage now moves each of these buffers next to the cells that it drives before
legalization, so that its pin's wire runs east over the bank on M6.

A fence that kept the skid buffers of ports 0 and 1 in the crossbar region was tried as well
and dropped: the region filled, and global placement pushed the skid buffers of ports 2 and 3
and about 4,000 other cells into the east channel and the read-return channel, which gave
6,700 overflow.

Top built again with the cut abstract (flow of this revision)
-------------------------------------------------------------

The top was built again from its floorplan. The partitions' views are those of the flow of
9ca58ab: the flow's later changes gave byte-identical partition databases, so make did not
write them again. Global route ended with 477 overflow (M2 154, M4
116, M6 156, the rest under 30), against 27,937 on the flow of 235ebc7. The stage then
repaired on the routed estimate, which it had not done at the top before:

================================ =============== ===============
Figure at the global route stage Setup WNS at SS Hold WNS at FF
================================ =============== ===============
Before repair                    -179.6 ps       -115.6 ps
After ``repair_design``, setup   -118.9 ps       n/r
After hold repair (final)        -243.9 ps       -52.8 ps
================================ =============== ===============

``repair_design`` added 1,215 buffers for 542 slew misses. Many of them stand over a bank,
where there are no rows, and legalization carried them up to 85 um to a channel, so the stage
legalizes with a limit of 100 by 60 um. The first incremental route after it ran over half an
hour in its default 50 congestion iterations and was stopped. With two iterations it took a
few minutes. Hold repair then made setup worse: the worst path now runs from ``eng0_data[5]``
through six hold buffers (three from the clock tree stage, three from this one) on the wire that
crosses the west bank, each driving a long piece of it at up to 290 ps of slew, and arrives
244 ps late at its skid buffer. The hold buffers of the engine inputs belong next to the
flip-flops, after the moved port buffer.

Detailed route then ran on 14 threads, about eight minutes an iteration:

================ ========= ========= ========= ========= ========= =========
Iteration        0         1         2         3         4         5
Violations       76,115    69,500    71,765    66,947    65,889    65,024
================ ========= ========= ========= ========= ========= =========

So the route stalls as it did from the overflowed global route of 235ebc7 (72,021 to 60,773),
and the global route was not what held it. Of the 36,979 violations that the stage's report
lists (it stops at 10,000 of one type), 24,314 lie in the channel between the west bank rows,
7,862 over the west banks next to it, 3,481 in the crossbar region's south end, where engine
ports 2 and 3 enter, and only 1,176 in the channel between the east bank rows. By layer they
are M2 8,395, M4 7,446, M3 4,573 and M6 4,531, mostly shorts and end-of-line keep-out. Those
12 um channels hold the banks' pins on both edges, the through traffic on M2, M4 and M6, and
about 2,000 top cells in the west channel alone (skid buffers of ports 0 and 1, the crossbar's
bank registers, read-return gates and hold buffers). A channel kept free of cells, with the
crossbar's registers and the read-return gates in the crossbar region and the read-return
channel, is the next step. A first try with placement blockages over both channels stopped in
legalization with 11 cells unplaced in the crowded crossbar region, so it needs the crossbar
region's density planned as well. The session ended after the route stage, so the top has no
ECO, GDS or sign-off run at a739ff2.

Plain channels, delay cells for hold and the west port buffer column
--------------------------------------------------------------------

The top's cells in the channel between the west bank rows were counted on the global-route
database of a739ff2: 5,432 cells, of them 2,821 logic cells (crossbar registers and the gates
beside the banks' pins), 2,333 hold buffers and 278 input buffers, 1,010 um2 of cells in the
channel's 12 by 83 um, which is 78% of its area. Most of the top's 6,099 hold buffers were
single BUFx2 stages: about 2,800 on the engine inputs, 1,545 between two flip-flops of the skid
buffers and 1,130 between an input buffer and its flip-flop.

Three changes followed, each tried in a build folder of its own on the views of 9ca58ab:

* The channels between the bank rows have no rows (``floorplan_rob.tcl``), so they are plain
  channels as the specification plans them, and legalization may carry a cell up to 100 by
  60 um out of them (``place.tcl``, ``cts.tcl``).
* Hold repair at the top may use the kit's delay cells HB1xp67 to HB4xp67, which the
  platform's list bars, and only hold repair (``cts.tcl``, ``global_route_top.tcl``).
* The top feeds each partition's clock pin by the partition's insertion delay from that pin.
  The partitions' final reports count the SDC's driving cell on the clock port as well (a
  BUFx2 into 20 fF), where the top drives the pin with a BUFx16f beside it. On the final
  databases of 9ca58ab at SS the bank's registers sit at 247.0 ps in the mean and the loads
  of its clock port at 34 ps, the release partition's at 314.0 ps and 72 ps, so the top fed
  the banks about 34 ps and the release partition about 72 ps too early, which matches the
  boundary crossings' -72.3 ps in the flat timing of d2efabb. The view stage now writes the
  insertion delay from the pin, with no driving cell, as the Liberty view sees it
  (``views.tcl``, ``reports/insertion_CORNER.txt``): 198.7 ps for the bank and 234.5 ps for
  the release partition of ef705f3. The top reads it.

The first two of them, on the old insertion delays (figures from the flow's reports):

======================================= ================= ================
Figure                                  a739ff2           plain channels
======================================= ================= ================
Hold buffers after the clock tree       3,270             1,208
Hold buffers after global route         6,099             1,710
Global-route overflow                   477               239
Setup / hold at the clock tree          -65.8 / -8.0 ps   -88.3 / +3.9 ps
Setup / hold at global route            -243.9 / -52.8 ps -136.6 / -26.7 ps
======================================= ================= ================

Detailed route of that database on 8 threads, six iterations:

================ ========= ========= ========= ========= ========= =========
Iteration        0         1         2         3         4         5
Violations       30,184    18,346    18,929    13,687    12,051    11,149
================ ========= ========= ========= ========= ========= =========

against 76,115 to 65,024 before. Of the 11,149, 4,658 lie in the crossbar region, most at the
west channel's mouth (x from 80 to 90 um, y from 70 to 110 um), and 4,439 in the read-return
channel where the east channel meets it (x from 200 to 210 um, y from 90 to 110 um); the west
channel itself holds 556 and the east one 284. Both mouths take every wire between a bank row's
pins and the crossbar or the release partition, whose 540 pins on that side lie on M4 between
y = 60 and 120 um.

Its setup misses at global route came from two causes:

* ``egr_ready`` to the release partition, -136.6 ps, from the release partition fed 72 ps early.
* The engine inputs of ports 0 and 1, -61.8 ps. Their buffers stood next to their loads, so
  the outside driver of the SDC (a BUFx2) drove the wire across the bank, 51 fF at the
  global route's estimate, with 418 ps of slew against the 320 ps limit and 239 ps of delay.
  The west bank column now stands 2.016 um in from the west edge, and each of these 568 ports'
  buffers stands in that column at its pin (``floorplan_rob.tcl``, ``place.tcl``). The pins are
  four M6 tracks apart, so that the column's rows, 1 um wide inside the macros' halo, take
  about one buffer each. Global placement also left 632 other cells over the west banks and
  in that column, pulled by those pins. The placement stage moves them east of the west banks
  ahead of legalization. All 568 buffers then stood within 0.37 um of their pins' height.

The clock tree also put up to four clock gates on one leaf buffer 66 um across, around the
keep-out, and the skid registers of port 0 behind them came 60 ps after the top's mean at
global route. The tree's clusters are now kept within 20 um at the top (``cts.tcl``), which
took the tree from 492 to 199 buffers. On the west-column database the top's flip-flops then
sat at 361 to 415 ps at SS after the tree and at 390 to 491 ps at global route, mean 437 ps.
The gated branches still grow most: the gate of port 0's output registers is clocked at
355 ps, and its three buffer levels below, about 20 um apart around the keep-out's east edge,
add 40 to 50 ps each on the routed estimate, which brings those registers to 506 ps.

The partitions' pins barely move from the tree to the global route while the top's tree grows
by about 43 ps in the mean, so the global route stage now balances each partition's pin again
on the routed estimate, with BUFx4 delay buffers ahead of its feed (``global_route_top.tcl``).

Top built on these changes (flow of ef705f3)
--------------------------------------------

The top was built from its floorplan with ``make final-rob`` on the partitions of this flow:
the bank's databases came out byte for byte those of 9ca58ab, and the release partition's are
new (``release_route.rst``). Its insertion delays from the pin, from the views: bank 198.7 ps,
release partition 234.5 ps at SS.

===================================== =========================================================
Stage                                 Figures (flow's reports; SS setup, FF hold unless said)
===================================== =========================================================
Placement                             +74.8 ps (ideal clocks); 568 port buffers in the west
                                      column, 627 other cells moved east of the west banks
Clock tree                            three root delay buffers (eight before); top flip-flops
                                      339 to 413 ps, mean 381 ps; setup +2.9 ps, hold -18.4 ps
                                      at FF; 199 clock buffers, 1,482 hold cells
Global route, before repair           overflow 265; setup +6.9 ps, hold -46.1 ps
Partition pins balanced again         banks 1 and 3 -34.6 and -23.5 ps, release -39.1 ps from
                                      the top's mean of 426.4 ps: one delay buffer each
After the repair's incremental route  banks 1 and 3 -10.8 and -11.6 ps, release -9.6 ps, banks
                                      0 and 2 +29.0 ps
Global route, after repair            setup -33.2 ps (TNS -106.6 ps), hold -11.8 ps at FF and
                                      -33.0 ps at SS; 2,493 hold cells; 193 overflowed cells
===================================== =========================================================

The setup miss at global route is ``eng0_data[135]`` into its skid register; the rest of the
design met setup before the repair. The west banks came 29 ps late after the repair because
their feed buffers stand in the west port buffer column, 39 um from their pins, which lie in
the plain channel: legalization took each to the nearest row, and its input wire runs from the
trunk near the south edge of the crossbar region to the west edge. A feed placed at the
crossbar region's edge beside the channel would keep it short.

What we would try next, judged at global route and the first detailed-route iterations:

* The partition feed buffers at the crossbar region's edge beside each channel, not at the
  pins, so that the west banks' feeds stay short.
* Lower global-route capacity (layer adjustments of a region) at the two channel mouths and
  in the read-return channel, so that the global route spreads the bank rows' wires over the
  banks on M6 and M7 before detailed routing meets them there.
* The top's gated clock branches built or balanced on the routed estimate, since the tree's
  stages around the keep-out come 40 to 50 ps slower each than the clock tree stage's
  estimate.

Detailed route of the top of ef705f3, on 14 threads (``make final-rob``):

========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====
Iteration  0      1      2      3      4      5      6      7      8      9      10    11
Violations 31,942 19,303 20,116 14,039 12,597 11,979 11,167 10,839 10,350 10,233 9,585 8,882
========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====

The late iterations took 20 to 25 minutes each. Of the 8,882 left, 3,714 lie in the
read-return channel, 2,292 in the crossbar region, 1,318 over the west banks, 656 in the
west channel, 472 over the east banks and 430 in the east channel. On extracted wires the
route stage reads setup -45.0 ps (TNS -69.3 ps) and hold -40.9 ps at SS and -15.3 ps at FF;
the Vt-only ECO (406 swaps) ends at -59.3 ps of setup and -7.7 ps of hold at FF by its own
report. The GDS step then stopped: KLayout read the top's routing copy of the bank abstract,
which the floorplan stage writes beside the DEF (``build/rob/rob_bank.route.lef``), as well as
the bank's LEF, and found the macro ``rob_bank`` twice. The copy belongs in a folder of its
own. The top of ef705f3 therefore has no GDS and no sign-off run, and the routed picture in
``runs/rob_route.png`` is still that of 235ebc7.

GDS and whole sign-off of the top of ef705f3
--------------------------------------------

The GDS step now tells KLayout to read only the LEFs that its technology file lists
(``read-lef-with-def`` off in ``flow/flow.mk``), so the routing copy of the bank abstract beside
the DEF is no longer read, and the top of ef705f3 streamed without a rebuild. Its whole sign-off
run (``signoff run signoff/rob.toml --record``, 2026-12-23, figures in ``runs/signoff.csv``)
ended SIGNOFF FAIL on one item besides the open ones:

* ``macros``: the top's database was made with the routing copy of the bank abstract, whose M5
  obstruction has 10 nm slits, and ``signoff/rob.toml`` named the bank's hand-off LEF. The
  configuration now names the routing copy, which the floorplan stage writes, with its reason;
  ``signoff run signoff/rob.toml --only macros`` then passed on the same database (11 of 11).

Its other figures, against the top of 235ebc7:

===================== ======================================= =========================================
Check                 235ebc7                                 ef705f3
===================== ======================================= =========================================
slack, setup at SS    -264.7 ps, 50 endpoints                 -59.3 ps, 4 endpoints (eng0_valid into its
                                                              skid buffer's clock gate)
slack, hold at FF     -88.7 ps, 509 endpoints                 -7.7 ps, 13 endpoints (skid registers of
                                                              port 2 to the crossbar's bank registers)
electrical            3,386 slew misses at SS                 1,236 at SS, 94 at TT, 34 at FF
clocks                port skew 89.6 ps                       port skew 70.5 ps (26 of 2,294 port
                                                              registers over 45.5 ps), 109 clock pins
                                                              over 60 ps of slew at TT
routing               60,773 router violations                8,905
drc (120 windows)     18 of 21 rules fail                     15 of 18 rules fail, 780 markers judged
lvs                   132 shorts                              243 shorts
ir                    5.37% (one-node partition loads)        5.37%, the same (``tool:`` row tried again)
gatesim               release free-slot assertion             the same
===================== ======================================= =========================================

The IR item was tried again on signoff 1.6d, as its notice asks: the check still loads each
hardened partition's power at one node in its middle, and reads the same 5.37%, so the
``tool:`` row stays.

Merge gates at their pins, spread crossbar edge, channel mouths and west feeds (this revision)
----------------------------------------------------------------------------------------------

The detailed-route violations of ef705f3 were sorted by place from ``reports/route.drc.rpt``
(7,466 parsed markers): 3,842 at the east channel's mouth into the read-return channel
(x 205 to 212 um, y 80 to 110 um), whose nets were ``bank_rd_data`` and ``rd_data`` alone, 1,730
in the crossbar region just north of the keep-out (y 70 to 80 um) and 506 along its south edge,
670 in the west channel. Two causes were read from the global-route database:

* The read return's 384 merge gates (one OR4 of the four banks' words a bit) stood in 25 um of
  the read-return channel's height (y 85 to 110 um), pulled by their four inputs from the
  east channel's mouth, while the release partition's ``rd_data`` pins span y 67 to 119 um.
* The crossbar region's cell area, in 4 by 5 um tiles, was 84 to 94% along its west edge beside
  the west channel (x 88 to 92 um, y 75 to 105 um) and 90 to 104% along its south edge, and under
  30% north of y = 125 um. The west edge held the 627 cells that the placement stage moves out
  of the west bank column, all set on the region's edge.

Changes, all in the top's flow:

* ``place.tcl``: each merge gate goes to the read-return channel's middle at its release pin's
  height, and the moved cells are spread over the region's first 9.6 um.
* ``global_route_top.tcl``: M2 to M4 count 60% of their tracks at the two channel mouths, so that
  the router moves wires onto M6 and M7 over the banks; and the west banks' feeds, which the
  clock tree stage's legalization took into the west port buffer column, go to the crossbar
  region's west edge at their pins' height.
* A global placement density of 0.50 instead of 0.60 at the top was tried first: RePlAce diverged
  (GPL-0305, an invalid step length) and the stage stopped, so the density stays at 0.60.

Global route of this revision against ef705f3 (the flow's reports):

===================================== ======================== ==========================
Figure                                ef705f3                  this revision
===================================== ======================== ==========================
Global-route overflow, first route    265                      1,058 (M4 373, M6 376,
                                                               M2 237), of which most in
                                                               the mouths' reduced gcells
Setup / hold before repair            +6.9 / -46.1 ps          -22.7 / -24.3 ps
Partitions from the top's mean after  -10.8 to +29.0 ps        -8.1 to +7.1 ps
the repair's incremental route
Setup after repair (SS)               -33.2 ps                 -4.1 ps
Hold after repair (FF / SS)           -11.8 / -33.0 ps         -12.1 / -14.4 ps
Hold cells                            2,493                    1,905
Top flip-flops' clock at SS           n/r                      367 to 463 ps, mean 420 ps
Overflow after the incremental routes 193 cells                none reported
===================================== ======================== ==========================

Most of the first route's overflow lies just inside the two channels, at the banks' read pins
(x 70 to 80 um and 190 to 200 um, y 90 to 110 um). Each bank's 384 ``rd_data`` pins are packed
in 19 um of its inner edge (x 51 to 70 um of the bank), so each channel holds 768 read pins
within 19 um. Their wires leave the channel either through its mouth, whose cross-section
holds about 740 horizontal tracks on M2, M4 and M6 (11.9 um at pitches of 36, 48 and 64 nm,
less the M6 straps), or upwards on M7 over the banks. The mouth alone cannot take them, and the
west mouth takes the west banks' write data as well. The read group's pins spread over the
whole eastern half of the bank's inner edge, as the plan allows, would give the M7 escape about
twice the tracks; that changes the bank's pins and so every level, and was not tried.

Detailed route, GDS and whole sign-off of the top of aa553fc
------------------------------------------------------------

``make -j4 final-rob`` from the top's global placement (the partitions' databases came out byte
for byte the same), detailed route on 14 threads, twelve iterations, 71 minutes:

========== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration  0      1      2      3     4     5     6     7     8     9     10    11
Violations 26,525 12,570 13,320 8,131 6,950 6,366 5,911 5,632 5,294 5,134 4,737 4,228
========== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== =====

against 31,942 to 8,882 for ef705f3. The read-return channel is clean now (3,842 markers
before). Of the 3,198 markers of the final report that carry a location, 1,702 lie in the
crossbar region (1,246 at y 70 to 80 um, just north of the keep-out, and 402 at y 40 to 50 um,
just south of it, most at x 100 to 120 um), 1,315 over the west banks' east edge (1,106 at
x 80 to 85 um, 773 of them at y 70 to 80 um: the keep-out's north-west corner), 120 over the
east banks and 61 in the channels. The keep-out (x 85.5 to 109.5 um, y 48 to 72 um) blocks M1 to
M7 and abuts the west banks, so the M6 wires of engine ports 0 and 1 whose pins lie at its
height turn at its west edge and crowd its corners.

The route stage read setup -38.3 ps and hold -16.8 ps at FF (-28.8 ps at SS) on its
extraction; the Vt-only ECO found 10 swaps (setup -42.4 ps, hold -14.2 ps at FF by its own
report). The GDS streamed. The whole sign-off run (``signoff run signoff/rob.toml --record``,
2026-12-23, ``runs/signoff.csv``) ended SIGNOFF OPEN, every miss on the pending list:

===================== ========================================== ==========================================
Check                 ef705f3 (d5a0191 run)                      aa553fc
===================== ========================================== ==========================================
macros                FAIL (hand-off LEF named)                  pass
slack, setup at SS    -59.3 ps, 4 endpoints                      -42.2 ps, 6 endpoints (eng0_valid into its
                                                                 skid buffer's clock gate, clocked at
                                                                 258 ps against the budget's 466.7 ps)
slack, hold           -7.7 ps at FF, 13 endpoints                -25.0 ps at SS, -15.4 ps at TT, -14.1 ps
                                                                 at FF (engine port 0's inputs into their
                                                                 skid registers)
electrical            1,236 slew at SS, 94 at TT, 34 at FF       1,227 at SS, 47 at TT, 9 at FF, one
                                                                 capacitance pin
clocks                port skew 70.5 ps (26 registers over)      port skew 62.9 ps (119 registers over),
                                                                 135 clock pins over 60 ps slew at TT
routing               8,905                                      4,289
drc (120 windows)     15 of 18 rules fail, 780 markers           14 of 17 rules fail, 646 markers
lvs                   243 shorts                                 81 shorts
ir                    5.37% (``tool:`` row)                      5.37% (``tool:`` row)
===================== ========================================== ==========================================

The hold misses are engine port 0's inputs: their port buffers stand in the west column and
their skid registers in the crossbar region, and hold repair at global route was not enough
once the wires were extracted. They would be an ECO's first work; this flow's top ECO swaps
threshold voltages only.

Engine port 0 and 1 pins clear of the keep-out's height (experiment, not in the flow)
-------------------------------------------------------------------------------------

A copy of ``floorplan_rob.tcl`` in a build folder of its own placed the west-edge pins at a
pitch of 0.192 um (three M6 tracks) instead of 0.256 um, skipping y 45 to 75 um, the keep-out's
height with 3 um on each side, so that no M6 wire of those ports meets the keep-out's west edge.
Global route, after repair (flow's report): setup -6.5 ps, hold -15.7 ps at FF, 2,305 hold
cells, 983 overflow in the first route, none after the repair, about the same as this
revision's -4.1 ps, -12.1 ps and 1,905. Its first three detailed-route iterations on 4 threads
left 27,157, 13,093 and 12,396 violations, against 26,525, 12,570 and 13,320 here, so the pins
alone do not clear the keep-out's corners at this stage; where its violations lie was not read,
since the route wrote its first report at iteration 5. The keep-out's corners stay the next
target: the wires of ports 2 and 3 from the south edge pass the 14 um between the keep-out and
the east banks as well, and a placement halo round the keep-out, to leave its edges to the
wires, was not tried.

Keep-out halo and larger repair margins at global route (partitions of 0559e3c, not kept)
-----------------------------------------------------------------------------------------

Where the violations of aa553fc lie: of the 4,228 that the route stage reported, about 2,870
lie within 10 um of the keep-out: 891 at its north-west corner (x 80 to 90 um, y 70 to 80 um,
M3 to M6, mostly the crossbar's bank data registers ``data_q`` and the read return
``bank_rd_data``, in the 1 um between bank 2's M5 obstruction and the keep-out), 1,271 along its
north edge and north-east corner (x 100 to 120 um, y 71 to 75 um, M2 to M5, local nets of the
cells packed against it) and 462 at its south-east corner (y 45 to 48 um). The crossbar's bank
data registers spread from y 40 to 120 um, so those south of the keep-out reach the channel
mouths round it. The channels take about 1,000 more (50 to 100 per 10 um square).

The top's floorplan now keeps 2.16 um (eight rows) on the keep-out's north, south and east
sides free of rows (``floorplan_rob.tcl``), so that the wires round it have room at its corners
(``runs/rob_place.png``). With the partitions of 0559e3c, the top was taken through global route
with that halo and with repair margins of 20 ps for setup and 15 ps for hold (from the 38 ps of
setup and 11 ps of hold that aa553fc lost between global route and sign-off). Figures from the
global route stage's report, 2026-12-23:

============================================== ====================== ======================
Item                                           aa553fc                halo, margins 20 / 15
============================================== ====================== ======================
Overflow, first route / after repair           651 / 0                571 / 0
Before repair: setup at SS / hold at FF        -22.7 / -24.3 ps       +10.6 / -71.6 ps
Hold endpoints found by the repair             361                    1,783
After repair: setup at SS                      -4.1 ps                -177.5 ps (TNS -17,113)
After repair: hold at SS / FF                  -14.4 / -12.1 ps       -1.5 / +5.8 ps
Hold cells                                     1,905                  3,215
============================================== ====================== ======================

The setup collapse is hold repair on engine port 0's inputs. It put up to three HB4 delay
cells on each port's net ahead of its buffer in the west column; legalization then carried
the last of them away from the column, and that cell drives the 23.6 fF wire over the bank,
with a 403 ps slew and 294 ps of delay (``eng0_data[104]`` to the skid buffer's ``out_data``).
The hold misses come from the clock: at FF the skid buffer's registers of engine port 0 are
clocked at 305.8 ps, 86 ps after the register that the port budget counts from (219.6 ps),
behind their clock gate (75 ps) and three buffer levels. At the clock tree stage the same
registers were within the tree (latest register 237.7 ps at FF, hold +0.5 ps). So every bit
of engine port 0 needs about 90 ps of delay, which its short path from the west column does
not have. The detailed route of this run was stopped at once, and the margins went back to
0 and 5 ps. The halo stays in the flow, judged so far only by this global route.

A second try from the same clock tree database, in a build folder of its own, with the
margins at 0 and 5 ps and the 570 nets of engine ports 0 and 1 set dont-touch during hold repair
(a copy of ``global_route_top.tcl``, not in the flow): the repair found 812 endpoints and
added only 2 buffers and 118 resizes, and the stage read setup -201.9 ps at SS (TNS -2,664.5 ps),
hold -36.9 ps at SS and -31.7 ps at FF (engine port 0's skid registers), 2,144 hold cells, and
578 overflow in the first route, none after repair. The worst setup path still runs through
HB4 cells on the port net (``hold6532``, ``hold8492``) and one after the port buffer
(``hold8493``, 16.3 fF, 380 ps slew), made by the clock tree stage's hold repair. So keeping the
global route's repair off the port nets is not enough: the cause is the skid registers' late
clock, and the fix belongs in the tree (the gated branches within the tree, for example a clock
gate for each leaf cluster) ahead of any hold repair.

Route and whole sign-off on the keep-out halo (make signoff at 1b701fb)
-----------------------------------------------------------------------

On a new build machine, ``make -j3 signoff SIGNOFF_RECORD=--record`` rebuilt every level from an
empty build folder at 1b701fb. The partitions came out as at 0559e3c (the same layout
pictures byte for byte, the same sign-off figures). The top was built from its floorplan on
them, with the keep-out halo of 4eb34b9 and repair margins of 0 and 5 ps, and routed for the
first time with the halo:

============================================== =====================================
Stage (flow's reports; SS setup, FF hold)      Figures
============================================== =====================================
Clock tree                                     setup +0.6 ps, hold -5.1 ps at SS and
                                               +0.5 ps at FF; 200 clock cells, 1,399
                                               hold cells
Global route, before / after repair            setup +10.6 / -136.5 ps (TNS -1,341.6),
                                               hold at FF -71.6 / -0.3 ps; 2,151 hold
                                               cells; overflow 620, none after repair
Detailed route, twelve iterations on 14        24,709, 11,436, 11,568, 6,056, 5,071,
threads (about an hour)                        4,755, 4,272, 4,163, 3,694, 3,573,
                                               3,135 and 2,771 violations
Detailed route, extracted                      setup -142.3 ps, hold -16.6 ps at FF
ECO, 551 Vt swaps                              setup -38.3 ps (TNS -48.5), hold -0.8 ps
                                               at SS and -12.7 ps at FF
============================================== =====================================

The whole sign-off run (``signoff run signoff/rob.toml --record``, about 62 minutes; DRC, the
last check, ended at 3,696 s) reads SIGNOFF OPEN, with every miss in ``signoff/pending``:

* setup -37.5 ps at SS on 4 endpoints, ``eng0_valid`` into the head clock gate of port 0's
  skid buffer, as at aa553fc (-42.2 ps);
* hold -0.8 ps at SS and -12.7 ps at FF (19 endpoints): the scan inputs of port 0's skid
  registers, launched by the buffer's ungated registers and captured behind its clock gates;
* port-register skew 83.1 ps at SS (port 0's skid registers at 514.6 ps against the mean of
  431.5 ps), 64.0 ps at FF; 83 clock pins over 60 ps of slew at TT;
* 1,449 pins over the slew limit at SS, 60 at TT, 23 at FF; one hold cell over its capacitance
  limit (23.5 fF against 23.0 fF);
* 2,824 route violations by sign-off's count (4,289 at aa553fc), 419 deck markers on 13 rules,
  76 shorts, and 14 wire shapes in the keep-out (``make signoff-checks``); the halo kept the
  cells out but not every wire;
* IR 5.37% at the banks' one-node loads, the ``tool:`` row, and 0.60% at the top's own cells
  (``make ir-cells``).

Equivalence, RTL, structure, crossings, placement, grid, macros, constraints, the bench,
coverage and mutants pass. Gate-level simulation fails on the release partition's free-slot
check, as before (``gatesim_reset.rst``). The latest register of this top is again behind a
skid buffer's clock gate, which is what the split below addresses.

Clock gates split by their registers' location (experiment, in the flow from 9350715)
-------------------------------------------------------------------------------------

Each of the top's twelve clock gates (the head and skid gates of the four engine ports' skid
buffers, and the payload gate of each of the crossbar's four bank outputs) drives 281 to 285
registers spread over up to 80 um of the crossbar region, and the tree builder hung three
buffer levels below each. The clock tree stage now clones each gate so that each copy drives
one group of at most 20 nearby registers from the group's centre (``split_clock_gates.tcl``,
capped k-means on the registers' locations): 168 copies, 15 groups a gate. The copies share the
gate's clock, enable and test enable, so the logic is unchanged; sign-off's ``equiv`` proves
clock gates as enables and names cloned gates among what it handles. The tree builder then
built two buffers' depth below each copy instead of three levels below each gate.

Both runs below start from the same placed top of the ``make -j3 signoff`` run at 1b701fb (the
partitions' views of that run); the experiment ran the clock tree and global route stages in a
build folder of its own with the dev scripts, on 4 threads as the flow does.

============================================== ====================== ======================
Figure (flow's reports; SS setup, FF hold)     1b701fb (make signoff) Clock gates split
============================================== ====================== ======================
Clock tree: setup / hold at SS / hold at FF    +0.6 / -5.1 / +0.5 ps  -1.1 / +4.4 / +3.7 ps
Clock tree: clock cells / hold cells           200 / 1,399            622 / 1,336
Global route, before repair: setup / hold FF   +10.6 / -71.6 ps       -60.8 / -13.8 ps
Global route, after repair: setup (TNS)        -136.5 ps (-1,341.6)   -22.5 ps (-22.7)
Global route, after repair: hold at SS / FF    -2.0 / -0.3 ps         -11.9 / +2.2 ps
Hold cells after global route                  2,151                  1,544
Top registers at FF: mean / latest             242.7 / 303.7 ps       238.9 / 259.5 ps
Top registers at SS: mean / latest             413.7 / 488.8 ps       408.2 / 444.9 ps
Overflow, first route / after repair           620 / 0                548 / 0
============================================== ====================== ======================

The skid registers no longer trail the tree: the latest top register at FF comes 21 ps after
the mean, against 61 ps. The enable paths into the gates, the worst of sign-off at aa553fc
(-42.2 ps), are off the worst list at global route. The worst setup path left is
``eng0_slot[0]`` into ``out_select[1]`` of port 0's skid buffer (-22.5 ps, one endpoint): its
port buffer, a BUFx2, drives 35.9 fF with a 242 ps slew, and the register is an ungated one
clocked 81 ps before the register that the port budget counts from. Before repair the split
read -60.8 ps, since each gate's enable now drives 15 copies up to 80 um apart until the
repair buffers it. Hold at SS misses by 11.9 ps after repair (TNS -78.3 ps).

The same experiment's global route database was then routed in detail on 10 threads, twelve
iterations as in the flow (the flow routes on 14, so the counts are not the flow's): 27,729,
12,938, 13,278, 7,551, 5,889, 5,331, 5,056, 4,893, 4,488, 4,196, 3,782 and 3,142 violations,
against 2,771 after the twelfth in the flow's run without the split. On the extracted route,
before any ECO: setup -53.2 ps (TNS -303.7 ps) against -142.3 ps (TNS -2,155.1 ps), hold
-31.3 ps at SS and -3.6 ps at FF against -13.3 and -16.6 ps, latest top register at SS 470.1 ps
against 514.6 ps (mean 426.5 against 431.5 ps). Hold at SS is worse by 18 ps and needs reading
before the next route. No ECO or sign-off was run on it.
