Bank routing: overflow around the tag SRAM
==========================================

The placed bank did not route globally. On the placed database, with the flow's
adjustment of 0.25 on M2 to M5, FastRoute ended with 1,411 overflow (1,331 horizontal),
and after the clock tree and its 1,434 hold buffers with 1,705::

    [WARNING GRT-0115] Global routing finished with congestion.
    violation type: Horizontal congestion
        srcs: net:_00168_
        comment: capacity:0 usage:1 overflow:1
        bbox = (30.2100, 76.3800) - (30.7800, 76.9500) on Layer -

Almost all of it lies on top of two macros, ``g_data_sram[1]`` in the outer row and the
tag SRAM in the inner row, where M2 and M4 have no capacity at all (the SRAM blocks M1 to M4
and M5 runs vertical). The route guides show 4 nets across the data SRAM and 7 across the
tag SRAM, each costing one overflow per GCell. They are long east-west nets, such as
``_00168_`` from x = 10 um to a flip-flop at x = 66 um, which FastRoute pushed straight
through the macro because every way around was full.

Cause
-----

The data SRAM 1 and the tag SRAM form a wall across the bank. The outer row's macro spans
x = 25.4 to 33.8 um from the top of the core down to y = 56.8 um, and the tag SRAM spans
x = 37.5 to 45.9 um from the bottom up to y = 34.7 um. East-west traffic can only pass the
wall through the gap between the two corners, 22 um tall and 3.7 um wide. We counted the
nets with pins on both sides on the database after the tree. 915 nets cross the gap, and 491
of them also pass the matching gap east of the tag SRAM. On the west side, 537 of them have
pins in the write group's region south-west of the tag SRAM and 254 in the strip between
the rows, and 146 are driven by an SRAM's read data. Most of this traffic follows from the
pin plan, which puts the write group west of the tag SRAM and the read group east of it. Horizontal guides crossing the line x = 35.6 um, in the
gap, per 5 um of height:

====== ===== ======================
Layer  Nets  Tracks after 0.25
====== ===== ======================
M2     73-79 about 80
M4     91-97 78
====== ===== ======================

The pin channels themselves were not the problem. Their vertical use at the mouth is in the
table under Results.

Fix
---

M4 and M5 carry no cell pins in the bank (on M4 only the SRAM pins at the macro edges), so
reserving a quarter of their tracks only starves the gap. The global route stage now sets
0 on M4 and M5, 0.15 on M3 and 0.10 on M2. The placer keeps the flow's 0.25, since the
adjustments are set after placement. The floorplan is unchanged. Widening the gap would
take either narrower outer pin channels (R6) or a tag SRAM off the middle, which lengthens
the mask fanout and moves the bank's pins under the top. Each setting on the same database
(after the tree, 13,134 nets):

============================== ====== ====== ====== ====== ============= =========
Run                            M2     M3     M4     M5     Overflow      Wall time
============================== ====== ====== ====== ====== ============= =========
Flow's adjustment              0.25   0.25   0.25   0.25   1,705         4.5 min
Upper layers                   0.25   0.25   0.10   0.10   1,044         4.5 min
Upper layers free              0.15   0.15   0      0      103           2.7 min
Stage setting                  0.10   0.15   0      0      0             2.5 min
============================== ====== ====== ====== ====== ============= =========

With the stage setting the final usage is 30% of M2, 48% of M3, 23% of M4 and 26% of M5
(170,806 um of wire). Only a finished detailed route can show whether the lower reserve on
M2 and M3 leaves enough room for pin access.

Results
-------

Vertical use at the mouth of each SRAM pin channel (R6): nets whose M3 or M5 guides cross
the row's inner edge between the two macros, against the tracks there, with the tracks
under the M5 straps taken off, at the end of the stage.

===================== ====== ===== ===== ===== ===== =====
Channel               Width  M3    Free  M5    Free  Use
===================== ====== ===== ===== ===== ===== =====
Data 0, data 1        16.0   285   445   97    304   51%
Data 2, data 3        16.0   266   444   102   306   49%
Data 4, tag           28.1   529   780   359   537   67%
Tag, data 5           28.1   464   780   286   538   57%
===================== ====== ===== ===== ===== ===== =====

Timing on the global route estimate is far worse than on the placement estimate, so the
stage runs ``repair_design``, setup repair at SS and hold repair at FF (5 ps margin) on it,
and routes the changed nets again. The figures at the end of the stage:

============================== ============== ============== ==============
Figure                         After the tree Global route   After repair
============================== ============== ============== ==============
Setup WNS at SS                +12.3 ps       -245.2 ps      -110.9 ps
Setup TNS at SS                0              -34,023 ps     -783 ps
Hold WNS at FF                 -0.1 ps        -51.2 ps       -36.1 ps
Hold TNS at FF                 -0.1 ps        -3,823 ps      -528 ps
Flip-flop clock at FF (ps)     126 to 149     130 to 206     130 to 205
Hold buffers                   1,434          1,434          2,261
============================== ============== ============== ==============

The stage took 33 minutes, 25 of them in hold repair. The remaining misses come from the
clock. On the routed estimate the register tree is no longer balanced, and its leaves spread
over 75 ps at FF instead of 23 ps. One leaf buffer (``clkbuf_leaf_134_core_clk_regs``) took
80.7 ps at FF because its input wire is far longer than the placement estimate assumed, and
the worst setup path starts at a flip-flop clocked about 75 ps after the mean::

    clock network delay (propagated)                         329.6  329.6
    rd_data[270]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  24.1  315.3  172.4  502.0
    ...
    rd_data[270] (out)                                              657.5

A scratch run of the same repair steps, started from a saved global route instead of the
stage's own, ended at -1.8 ps of setup and +4.6 ps of hold after 3.4 minutes. We have not
found why the two differ, and we take the stage's figures. The SRAM inputs' cones hold 254
of the 2,261 hold buffers.

Detailed route
--------------

The detailed route stage was started on the stage's database with 4 threads and stopped in
its fourth iteration, when time ran out. The iterations left 12,816, 7,728 and 8,453
violations, about 4 minutes each, so it was not converging fast. The first iteration's
violations are mostly end-of-line keep-out and shorts on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    445      0    327      0    260      0     37
    Short                0   1283    104    670     27    951     48    135
    eolKeepOut           0   2031      0   1062      0   1611      0    258

An earlier scratch route of a similar database went from 11,912 to 6,130 violations in its
second iteration, about 4 minutes an iteration on 3 threads. Neither was allowed to finish.

Open points
-----------

- The clock tree must be balanced against routed wires before the stage closes: the clock
  nets' global routes on M4 and M5 are the first thing to read, then a tree built with the
  router's estimate or a repair of the clock nets after global route.
- Setup and hold are not met at global route (-110.9 ps at SS, -36.1 ps at FF).
- No detailed route of the stage's database has finished, so there is no DRC count.

Route, ECO and sign-off (flow of 9ca58ab)
-----------------------------------------

With the 12 um channels of ``bank_slot_route.rst`` the bank was built again from synthesis on
a new build machine. Global route and the 30 detailed-route iterations gave the same figures
as on the flow of 37b8175 (setup -36.3 ps at SS, hold +1.1 ps at FF, 14 violations), so the
stages repeat exactly at their pinned thread counts.

Two ways of placing the repair were tried. Margins of 30 ps of setup and 12 ps of hold in the
global route stage added 762 hold buffers, and setup there fell from +0.1 to -51.4 ps, with
the worst paths from the read-data registers to the rd_data ports. One of those registers sat
37 um from its port, and its SDFHx1 drove 21.7 fF. The margins were taken back. The ECO now
repairs slew with a 5% margin and hold with 2 ps. Its 46 Vt swaps and 19 new cells routed in
the incremental detailed route (36 nets), and the route returned to the same 14 violations.

=================== ============ ============ ========== =====
Stage               Setup WNS    Setup TNS    Hold at FF DRC
=================== ============ ============ ========== =====
Detailed route      -36.3 ps     -779 ps      +1.1 ps    14
ECO, extracted      +5.1 ps      0            +2.4 ps    14
Sign-off            +5.1 ps      0            +2.4 ps    n/a
=================== ============ ============ ========== =====

The whole sign-off run (``signoff run signoff/rob_bank.toml --record``) passed slack,
electrical, DRC (on 36 of the die's 90 windows), IR, equivalence and the bench, and failed
routing and LVS on the 14 violations. These lie on the tag SRAM's west and east edges, between
signal wires on M2 to M4 and the macro's obstruction (for example ``head_row[0]`` at
41.59, 21.37 um), and one is the short between VDD and two signal nets that LVS reports.
Gate-level simulation failed on a crossbar check (``gatesim_reset.rst``).

What we would try next: a routing blockage on M2 to M4 in a strip of 0.2 um along the tag
SRAM's edges outside its pin spans, or a wider halo on those two edges, judged by the
first iterations of detailed route.

Track use at the mouths of the SRAM pin channels after global route (R6), from
``reports/groute.channels.rpt`` of the same run:

=================================== ======== ============ ============ ======
Channel                             Width    M3 nets/free M5 nets/free Use
=================================== ======== ============ ============ ======
data SRAMs 0 and 1 (outer row)      12.0 um  242 / 334    89 / 231     59%
data SRAMs 2 and 3 (outer row)      12.0 um  214 / 333    125 / 231    60%
data SRAM 4 and the tag SRAM        32.1 um  492 / 892    243 / 611    49%
tag SRAM and data SRAM 5            24.1 um  344 / 668    232 / 455    51%
=================================== ======== ============ ============ ======

ECO reading parasitics first, Vt swaps to +5 ps (017aa71, 0559e3c)
------------------------------------------------------------------

The shared ECO (``eco.tcl``) now reads the route stage's parasitics ahead of the SDC, as
sign-off does. At 017aa71 that took the bank's swaps from 46 to 43 and its ECO report to
+1.5 ps, and the whole sign-off run failed slack at -1.3 ps at SS (SIGNOFF FAIL). From
0559e3c the swaps aim 5 ps above zero: 48 swaps, 19 cells added, +5.1 ps at SS and +2.4 ps at
FF by the ECO's report, 14 route violations as before. The whole sign-off run on that
database (``signoff run signoff/rob_bank.toml --record``, 0559e3c) reads setup +5.1 ps and
hold +2.4 ps, SIGNOFF OPEN on gatesim, routing and LVS, as at 9ca58ab.

Routing halo round the tag SRAM (experiment on the route of 1b701fb, not kept)
------------------------------------------------------------------------------

On a new build machine the bank was built again from synthesis with ``make -j3 signoff`` at
1b701fb. Detailed route stopped at the same 14 violations after 30 iterations, and the whole
sign-off run read setup +5.1 ps and hold +2.4 ps, SIGNOFF OPEN on gatesim, routing and LVS, as
at 0559e3c. The 14 lie at the tag SRAM (x 41.52 to 49.88 um, y 1.10 to 34.70 um): shorts and
spacing on M2 to M4 at its north-west and north-east corners (y 34.70 um), and M4 wires ending
in the 0.1 um between its west edge and its M4 obstruction, beside its pins, where one touches
VDD.

A routing obstruction of 0.2 um round the macro (M2 and M3 on every side, M4 on the north and
south edges, where the macro has no pins) was added to the global route stage's database and
routed on 8 threads in a build folder of its own. The router met it worse: 389 violations
after eleven iterations against 174 in the flow's run at the same point, most of them in the
strip along the north edge, where the global route's guides still ran. The run was stopped
and the change not kept. What we would try next: the same halo from the floorplan, so that
the global route sees it, or the tag SRAM placed so that its edges fall midway between the
routing tracks.

Obstructions along the tag SRAM's M4 strips (experiment, a70c712, not kept)
---------------------------------------------------------------------------

The macro's LEF obstructs M4 from x 0.1 to 8.26 um only, while its M4 supply pins run from
0.048 to 8.312 um, so the router sees 0.1 um of free M4 along each long edge, half of it
metal. Obstructions were added to the clock tree stage's database, so that the global route
sees them too, and the bank was routed again from global route (global route and detailed
route on 4 threads, 30 iterations; the flow's detailed route runs on 8), each variant in a
build folder of its own:

* variant 1: M4 over the east strip (x 49.78 to 49.88 um, the edge without pins), and M2 to
  M4 in a band of 0.072 um above the north edge, where the rows leave 1.2 um free;
* variant 2: variant 1 and M4 over the west strip from the supply pins' start (x 41.568 to
  41.62 um), which leaves the pins' own 24 nm and the 24 nm after them free.

============ ================================================================= ==========
Run          Violations after iterations 5, 10, 15, 20 and 30                   Final
============ ================================================================= ==========
flow         243, 174, 119, 32, 14                                              14
variant 1    401, 198, 127, 44; 35 after 27 (stopped in the 28th)               stopped
variant 2    293, 178, 86, 37, 13                                               13
============ ================================================================= ==========

Variant 2 leaves 13: M4 wires from the east that still end over the macro's east strip and
touch its supply pins (x 49.57 to 49.88 um, y 21.5 and 21.9 um), wires against the new
obstructions at the north-west corner, and one M4 wire beside a west pin that comes within
spacing of VDD. The obstructions move the violations rather than remove them, so they are not
in the flow. What we would try next: the tag SRAM placed so that its long edges fall midway
between M4 tracks, or its supply pins cut back to the obstruction in the routing copy of its
LEF, as the top does for the bank abstract.

Tag SRAM clear of the M5 straps (flow of 2e2dbc5 and b067656)
-------------------------------------------------------------

The route of a70c712 shows where the last violations came from. The core grid's M5 strap
pairs stand every 5.4 um, and with the tag SRAM at x 41.52 um one pair covered x 49.92 to
50.23 um, 0.04 um from the macro's east edge (49.88 um). Nets that run north and south along
that edge could not use M5 there, so the router ran them on the M5 tracks over the macro and
dropped them to M4 with vias inside the macro's M4 obstruction (``net4439``: M5 at x 49.596 um
down to y 33.036 um, then M4 east through the macro's VDD pin). On the west edge, nets from the
pins ran north on M5 over the macro's edge (x 41.53 to 41.77 um) and jogged on M4 into the
0.1 um strip before its obstruction. Every one of the 14 violations was of these two kinds.
M4 tracks cannot help: the pins sit on the 48 nm M4 grid, so the macro moves only by whole
tracks, and one track along each long edge is lost at any position.

The floorplan now places the tag SRAM, among the positions on the track grid from 2.5 to
6.5 um east of the middle, where both long edges lie farthest from the straps' metal: x 43.20
um, 5.69 um east of the middle, 1.32 um from a pair on either side (before: 2.09 um west,
0.04 um east). The pin regions follow the macro, so 206 of the bank's 771 pins moved. A
second position, west of the middle at x 40.512 um (1.05 um clear), was routed in a build
folder of its own on 7 threads: 5,738, 2,023, 2,013, 939, 734 and 618 violations after six
iterations, against 228 for the flow's run at the same point, so it was stopped.

============================== ==================== ====================
Figure                         a70c712 (x 41.52 um) 2e2dbc5 (x 43.20 um)
============================== ==================== ====================
Global route                   no overflow          no overflow; setup +0.8 ps,
                                                    hold +5.0 ps at FF
Channels beside the tag SRAM   32.1 and 24.1 um     33.8 and 22.4 um, 48% and
(R6)                                                52% of their M3 and M5 tracks
Detailed route, violations     5,587, 1,820 ... 14  5,969, 2,151, 1,922, 522, 355,
after iterations 1, 2 ... end  after 30             ... 137 after 10, none after 23
                                                    (19 min on 8 threads)
ECO                            +5.1 ps, +2.4 ps at  +6.0 ps, +2.2 ps at FF, 71 Vt
                               FF, 14 violations    swaps, 15 cells, no violations
============================== ==================== ====================

The whole sign-off run on that database (``signoff run signoff/rob_bank.toml --record``,
571c915) passed routing and LVS for the first time, with nothing left under their pending
rows, and failed electrical: 8 pins over the slew limit at SS, up to 0.3525 ns against
0.32 ns. They lie on four nets that a scan flip-flop's QN (``init_handle_q[13]``, ``[19]``,
``[20]`` and one more) drives both to the next SI of its chain beside it and to an inverter
37 um east, round the tag SRAM. The flow's own timing of the route reads the same 0.3525 ns.
The ECO's ``repair_design -slew_margin 5`` reported 18 slew violations and 12 buffers in 18
nets, yet left these four nets as they were; run again alone on the route stage's wires, it
left exactly these eight pins over the limit. From b067656 the ECO gives every net
still over the limit after ``repair_design`` a buffer beside its driver for its loads beyond
10 um. On the same route, in a build folder of its own, it buffered the four nets, and the
worst slew read 0.313 ns, setup +5.3 ps, hold +2.2 ps at FF, with no route violations.

The flow's ECO with that step (b067656) buffered the same four nets (19 cells added, 37 nets
routed again, no violations; setup +5.3 ps at SS and hold +2.2 ps at FF by its report). The
whole sign-off run (``signoff run signoff/rob_bank.toml --record``, b067656) reads
**SIGNOFF PASS rob_bank**: 27 items pass, among them routing, LVS, DRC, electrical, slack
(setup +5.3 ps, hold +2.2 ps), IR, equivalence, gate-level simulation (24 of 24), mutants
and coverage. It is the first level that signs off.

The bank on the new outline (flow of 2c1c617 to 7d4ef83, run of 2026-12-24)
---------------------------------------------------------------------------

The cut-line budget's floorplan makes the bank 81.216 by 100.17 um (core 7,748 um2), from its
final area of b067656 at 53%, and its clock tree stage now stitches the chains again by clock
leaf and builds the tree without dummy loads (``runs/bank_cts_scan.rst``). The bank was built
again from synthesis, since its SDC now sizes the port drivers for 15 fF of top wire.

The first build, with the tag SRAM chosen from positions 2.5 to 6.5 um east of the middle,
placed it at x 40.512 um with its edges 1.05 um from the M5 straps. Detailed route stopped after
30 iterations at 7 violations, M4 spacing and shorts at the tag SRAM's west edge and at the
outer row's second macro, the failure that b067656 had cured, and the ECO's route kept 8. The
range now reaches 7 um east, and the tag SRAM stands at x 43.20 um with 1.32 um to the straps,
as in the bank that routed clean. Its read group's 410 pins then found 406 places between the
tag SRAM and the east SRAM (PPL-0111), so they start 0.5 um from the tag SRAM's back, which
has no pins.

The second build's route fell in 28 iterations from 4,051 to 2 violations (1,371, 1,301, 360,
208 ... 11, 3, 2), and the last two, M4 shorts of one scan net with the VDD strap and an SRAM,
stayed to the end and through the ECO's incremental route. The net runs from a flip-flop west
of an outer-row SRAM to a hold buffer in its pin channel, and the buffer's input lay under the
VDD strap there, so the router reached it only through the SRAM's M4. The ECO now moves the
cells of a net that the route stage left in violation off any M5 strap that covers one of their
pins (two cells here), and routes their nets again: 0 violations.

============================== ================== ======================
Figure                         b067656            New outline (7d4ef83)
============================== ================== ======================
Outline, core (um2)            83.376 x 91.53,    81.216 x 100.17,
                               7,258              7,748
Hold buffers, final database   1,434              531
Utilization, final database    56.5%              51.3%
Setup, hold at sign-off        +5.3, +2.2 ps      +5.5, +2.2 ps
Sign-off                       PASS               **SIGNOFF PASS**
============================== ================== ======================

The whole sign-off run (``signoff run signoff/rob_bank.toml --record``, the flow of 7d4ef83)
passes all 27 items: routing, DRC and LVS, slack, electrical, IR, equivalence, gate-level
simulation (24 of 24), mutants and coverage.

The bank on the ECO changes of d33c95d to 863983a (run of 2026-12-25, main build)
---------------------------------------------------------------------------------

The partitions' ECO now runs its threshold-voltage passes again on its own extracted wires, in a
session apart from the extraction, and routes again the nets that its route leaves in violation
(``runs/release_route.rst``). With the slew step at 90% of the limit (d33c95d) the bank's ECO
buffered eleven more nets, and the route of one of them (``net4041``) kept one M4 spacing
violation with ``g_data_sram[2]`` through its last thirteen iterations; sign-off failed its
routing check on that run. On 2328a79 the first retry of that net's route still read two
violations when the run was stopped. The slew share is now
set per level (``ECO_SLEW_SHARE``), 100% at the bank as at 7d4ef83. On that flow (863983a) the
bank's ECO added 15 cells, its route ended clean, and the pass on its own wires read setup +7.5 ps
and hold +2.2 ps at FF and moved no cell. The whole sign-off run (``make signoff-level-rob_bank
SIGNOFF_RECORD=--record``) reads **SIGNOFF PASS rob_bank**, 27 checks, with the same figures as at
7d4ef83: setup +5.5 ps, hold +2.2 ps, cell area 1,958.4 um2.
A later edit of ``eco.tcl`` changed only comments; the bank's ECO stage was not run again for it
(its input record in the main build was written anew by ``make`` and its outputs kept).
