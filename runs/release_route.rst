Release partition: clock tree to GDS
====================================

This run used the flow of commit 37f0a88. The release partition (48,316 cells after the tree, one SRAM) went from placement to GDS with
the same stages as the bank: a clock tree with the link SRAM's clock pins on their own BUFx16f
two levels above the leaves, global route with repair, detailed route on 8 threads, an ECO on
the routed database, and fill. Global route had no overflow (M2 47%, M3 60% of the tracks),
and detailed route converged in five iterations (3,286, 276, 90, 2 and 0 violations) in about
25 minutes.

================ ============ ============ ========== ==================================
Stage            Setup WNS    Setup TNS    Hold at FF Note
================ ============ ============ ========== ==================================
Placement        -28.9 ps     -167 ps      n/r        ideal clocks
Clock tree       -14.5 ps     -114 ps      +2.6 ps    2,192 hold buffers
Global route     -45.6 ps     -428 ps      +5.0 ps    2,397 hold buffers, 0 overflow
Detailed route   -74.9 ps     -13,501 ps   +2.1 ps    extracted, 0 violations
ECO, Vt swaps    -53.8 ps     -5,604 ps    -0.1 ps    766 swaps, 2 hold buffers, 0 DRC
================ ============ ============ ========== ==================================

All figures are the flow's own, at SS for setup and FF for hold, with the SDC's derates and
uncertainty. Sign-off's own figures are in ``runs.rst``.

The ECO
-------

The first ECO ran ``repair_design`` and setup and hold repair on the extracted wires (196
cells added), then took every signal wire off and routed the design again on the updated
guides. The route was clean, but setup fell from -74.9 to -171.6 ps (TNS -31,654 ps). The
repair had been judged on the old wires, and the new route gave the completion-event paths
into ``head_complete_q`` slews of 90 to 140 ps. Routing only the touched nets instead stopped
on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin u_lists.complete_q\[6\]$_DFF_P_/SE does not have access point

The ECO now repairs setup by threshold voltage only. The three Vt flavours of a cell share
one layout, so a swap needs no new wire and the route stage's parasitics stay valid. Each pass
moves the cells of the failing paths one step faster, R to L to SL, with the SLVT share held
under 30%. Hold repair, which needs buffers, runs only when hold fails, and then only the nets
whose pins changed are routed again, with every old cell locked. On this partition the first
pass took setup from -74.9 to -53.7 ps, the next seven gained nothing, and the swaps cost 2.2
ps of hold at FF, which two buffers repaired. The SLVT share is 15.5%.

Worst path
----------

The remaining misses end at the link SRAM's write data. The worst path starts at the link
write buffer's row register, compares the buffered rows with the row that P0 reads, and selects
the entry and lanes to write::

    clock network delay (propagated)                         335.9  335.9
    u_lists.u_link_buffer.entry_row[0]$_DFFE_PP_/QN   25.2   49.7  385.6
    ...  (row compare, entry select, lane merge, 17 cells)
    u_lists.u_link_sram.u_macro/wdata_in[20]           97.3    9.7 1180.6
    clock network delay (propagated), capture at wclk        275.2 1184.2
    library setup time                                       -50.0 1126.8
    slack (VIOLATED)                                               -53.8

The SRAM's clock pins arrive 28 ps before the mean of the partition's flip-flops (293 against
321 ps at SS), and 61 ps before this launching flip-flop. That helps the P1 lookup, which reads
the SRAM, and hurts every path into it. The P1 lookup is no longer among the worst paths.

What we would try next: restructure the link write buffer so that the SRAM's write data and
lane mask come from registers through one multiplexer, with the row compare against P0's read
made a cycle earlier on the domains' head rows. That is an RTL change. Without it, hanging the
SRAM's clock one level lower would trade this path against the P1 lookup.

The layout picture ``rob_release_route.png`` is this run's final database.

Route, ECO and sign-off (flow of 9ca58ab)
-----------------------------------------

The release partition was built again from synthesis on a new build machine. The clock tree,
global route and detailed route repeated the figures above (detailed route -59.8 ps at SS,
-10,298 ps TNS, -1.9 ps hold at FF, 0 violations). The ECO's Vt swaps took setup to -30.6 ps
and hold at FF to -9.3 ps. Hold repair with a 2 ps margin and slew repair with 5% then touched
192 nets, which routed incrementally to zero violations in nine iterations, with no
DRT-1231 stop.

=================== ============ ============ ========== =====
Stage               Setup WNS    Setup TNS    Hold at FF DRC
=================== ============ ============ ========== =====
Detailed route      -59.8 ps     -10,298 ps   -1.9 ps    0
ECO, extracted      -27.5 ps     -2,572 ps    +1.8 ps    0
Sign-off            -27.5 ps     n/r          -3.6 ps    n/a
=================== ============ ============ ========== =====

The whole sign-off run passed electrical, DRC, LVS, IR, equivalence, the bench, coverage and
mutants. Slack stays open at -27.5 ps of setup (148 endpoints), still at the link SRAM's write
data, and at -4.5 ps of hold at SS on 19 input-port paths such as ``evt1_domain[5]`` to
``event_domain_q[11]``, which the flow's 2 ps margin did not cover. Gate-level simulation
failed on a crossbar check (``gatesim_reset.rst``).

A same-edge bypass in place of the write buffer
-----------------------------------------------

We tried to take the arbiter off the write path. Each link was registered and written on the
next edge whatever P0 read, and the written lane was kept one more cycle so that P1 could take
it when P0 had read the same row on that edge. The bench failed in seven of its fifteen runs
(for example ``test=merge``: no header for 100 ready cycles while two domains had a complete
head). A same-row read returns the whole word undefined, and the project's SRAM model inverts
all of it, so the other three lanes of the row were lost, not only the written one. Keeping
those lanes would need the row's old contents, which only the read gives. The change was not
kept. Blocking the read instead costs the lone-domain rate, because slots are given out lowest
first and a domain's head and tail often share a row.

What we would try next: a late write enable. The write data and mask would come from the older
entry through a registered select, and only the enable would depend on P0's row. That needs a
proof that two entries still suffice when the older entry waits, which the release-loop model
can give.

A later write clock for the link SRAM (flow of this revision)
-------------------------------------------------------------

The worst setup paths of the whole sign-off run of 9ca58ab end at the link SRAM's write data,
whose clock pin came at 270.3 ps (SS, early derate) against 321.6 ps at the launching
register: the SRAM sat 26 ps before the flip-flops' mean, since its BUFx16f stands two levels
above the leaves. The SRAM's write port drives no output, so its write clock pin alone may come
later. The clock tree stage now puts BUFx4 delay buffers ahead of it until it comes 20 ps after
the flip-flops' mean (``cts.tcl``): one buffer, 337.6 ps against 314.7 ps. The read clock stays
on the BUFx16f.

The partition was built again from its clock tree on this change:

=================================== ============ ============ ============ =====
Stage                               Setup WNS    Hold at SS   Hold at FF   DRC
=================================== ============ ============ ============ =====
Clock tree                          -2.6 ps      +5.4 ps      +2.3 ps      n/r
Global route                        -12.9 ps     +7.5 ps      +5.0 ps      n/r
Detailed route                      -62.2 ps     +9.3 ps      -0.9 ps      0
ECO, Vt swaps only                  -22.6 ps     -1.9 ps      -4.4 ps      0
=================================== ============ ============ ============ =====

The hold buffers in the SRAM's input cones rose from 86 to 346. At global route the worst
path became ``egr_ready`` to the enables of the egress entries' clock gates, which are clocked
at the root of the tree; the same path reads -6.5 ps on the final database of 9ca58ab. After
detailed route the P1 lookup (``event_domain_q`` to ``head_complete_q``) led again at
-62.2 ps, as it moves 30 to 50 ps with any change of the partition, and after the ECO's swaps
the worst path runs from the SRAM's read data to ``replay_valid_q`` (-22.6 ps). The write data
no longer leads. Hold misses by 4.4 ps at FF at the SRAM's mask inputs, from the later write
clock, since this ECO adds no cells.

The repairing ECO (``eco.tcl``) was run first. Its 910 swaps took setup from -62.2 to
-22.5 ps, and its hold and slew repair added 139 cells (89 hold buffers, 50 slew buffers) and
routed 267 nets again. The route then stood at 328 violations for the last 17 of its 20
iterations, shorts and end-of-line spacing on M2 to M5 between old wires within 20 um of the
partition's west edge, beside the 540 bank-interface pins there. Two rounds that took off the
wires of every net a violation named, 252 nets each, came back to the same 328. With the SDC
read before the parasitics, as before, it added 123 cells and stopped at 318. The release
partition's ECO therefore swaps threshold voltages only now (``eco_vt.tcl``, as at the top).

The order in which a stage reads the SDC and the parasitics decides the port delays, since
the SDC counts them from the register nearest the clock's mean arrival, and that register is
chosen when the SDC is read. On the final database of 9ca58ab, read SDC first the reference
was ``u_lists.head_complete_q[48]`` and hold from ``evt1_domain[5]`` read +5.5 ps at SS; read
parasitics first, as sign-off reads them, the reference was ``u_lists.tail_q[49][3]`` and the
same hold read -4.1 ps (sign-off: -4.5 ps). The final stage's reports and the Vt-only ECO now
read the parasitics first. The repairing ECO still reads the SDC first, since its hold repair
on the other reference is what added the cells that did not route.

Repairing ECO with every signal wire routed again (experiment, not in the flow)
-------------------------------------------------------------------------------

On the release partition's route of ef705f3 (``8_route.odb``), a copy of ``eco.tcl`` that takes
off every signal wire after the repair's incremental global route, keeping its guides, and then
runs the detailed route (30 iterations at most, 6 threads), in a build folder of its own,
2026-12-23. Figures from that stage's own reports, not from sign-off:

* Vt swaps 916 (setup -62.2 to -24.9 ps at SS), then slew and hold repair with 123 new cells
  and one changed; hold -4.4 to +2.0 ps at FF by the repair's estimate.
* Detailed route from the guides: 18,993, 3,796, 2,946, 63, 4, 4 and 0 violations in seven
  iterations, 19 minutes.
* On the extraction of that route: setup -25.0 ps at SS (TNS -1,071 ps), hold +9.4 ps at SS
  and +2.0 ps at FF, SLVT 8,064 of 48,529 cells (16.6%).

So the 318 to 328 violations of the incremental route came from routing only the changed
nets among the old wires; a route of every net from the repair's guides is clean. Taking it
into the flow changes the release partition's views, and so the top, from its floorplan on,
and the release partition's and the top's sign-off runs; that was left for the next run of
both, since it does not fit this revision's time. The electrical figure (slew) of that
database was not read.

Repairing ECO with every signal net routed again, in the flow (017aa71, 0559e3c)
--------------------------------------------------------------------------------

The release partition's ECO is ``eco.tcl`` again, with ``ECO_REROUTE_ALL_rob_release = 1`` in
``flow/flow.mk``: after the repair's incremental global route it takes off every signal
wire, keeps the guides, and runs the detailed route for up to 64 iterations on 8 threads.
The ECO now reads the route stage's parasitics ahead of the SDC, as sign-off and
``eco_vt.tcl`` do, so that the port delays count from the same reference register. From
0559e3c the Vt swaps aim 5 ps above zero (``vt_swap.tcl``), since sign-off's extraction
read the bank 2.8 ps worse than the flow's (+1.5 ps in the flow, -1.3 ps at sign-off, on the
flow of 017aa71).

Figures from the ECO stage's own reports on the flow of 0559e3c, 2026-12-23:

* Vt swaps 1,013 in eight passes (setup -62.2 to -22.6 ps at SS), SLVT 8,112 of 48,529 cells
  (16.7%); slew and hold repair added 139 cells and resized one.
* Detailed route from the guides: 19,123, 3,868, 2,930, 85, 8, 8 and 0 violations in seven
  iterations, 22 minutes.
* On the extraction of that route: setup -24.9 ps at SS, hold +2.4 ps at SS and +1.8 ps at FF.

The whole sign-off run of the same database (``signoff run signoff/rob_release.toml
--record``, 0559e3c) reads SIGNOFF OPEN: routing, DRC and LVS pass; setup -23.7 ps at SS
(132 endpoints, the link SRAM's read data to ``replay_valid_q``, every cell on the path
SLVT already); hold passes at every corner (+1.1 ps at FF, +1.2 ps at SS), where the Vt-only
ECO had missed by 2.0 ps at SS and 4.4 ps at FF; and one pin is over the slew limit
(``_55646_/A``, 0.329 ns against 0.32 ns), where the Vt-only ECO had left 77. Both misses
stand in ``signoff/pending``.

Sizing ahead of the full reroute (experiment on the route of 1b701fb, in the flow from 3f8898a)
-----------------------------------------------------------------------------------------------

The release partition was built again from synthesis on a new build machine with ``make -j3
signoff`` at 1b701fb. Its ECO and whole sign-off run repeated the figures of 0559e3c
(setup -23.7 ps at SS, hold +1.1 ps at FF, SIGNOFF OPEN on slack and electrical).

The worst path of that ECO ran from the link SRAM's read data through a BUFx2 (``_58434_``)
driving 30.5 fF with a 132 ps slew, into a BUFx12f whose delay that slew raised to 100 ps.
Since the repairing ECO routes every signal net again, the cells of the failing paths may as
well grow. The resizer's own setup repair (sizing only) stopped with signal 11 in
``SizeUpMove`` on the routed database with read parasitics, so ``size_up.tcl`` makes the moves
with ``replace_cell``: each pass takes the 80 cells of the worst 200 paths with the largest
output slew, tries the next three drives of the same function and flavour, and keeps one
where the total negative slack at SS improves and the worst slack does not fall. The run, in
a build folder of its own from the route stage's database of 1b701fb:

=============================================== ============ ============ ==========
Step                                            Setup WNS    Setup TNS    Hold at FF
=============================================== ============ ============ ==========
Vt swaps (as in the flow)                       -22.6 ps     n/r          -4.4 ps
Sizing, four passes: 7, 1, 1 and 0 cells        -15.8 ps     -57.0 ps     -4.4 ps
After slew and hold repair and the full route   -21.4 ps     -288.9 ps    +1.9 ps
Flow of 1b701fb without sizing, same point      -23.7 ps     -674.2 ps    +1.7 ps
=============================================== ============ ============ ==========

The route came out clean (0 violations after nine iterations). The new route gives back
5.6 ps of the 6.8 ps gained. The worst path now ends at ``lookup_complete_q[7]``, again from
the link SRAM's read data (240 ps from its clock to ``rdata_out``). The SRAM's read clock
cannot come earlier to help it: on the same database the read address misses setup by
0.06 ps, and the write data and mask by 2.0 and 3.3 ps. The fix for the read path remains the
RTL change that the freeze excludes. The sizing is in the flow from 3f8898a; the figures above
come from the experiment, and the next section from the flow's own run with it.

Rebuilt with the sizing (flow of 3f8898a, run of 2026-12-24)
------------------------------------------------------------

The flow rebuilt the partition from its clock tree stage with the sizing in its ECO (the
clock tree, global route and detailed route came out byte for byte as before, so only the
ECO, the final stage and the views changed). The ECO's own report repeats the experiment:
setup -21.4 ps (TNS -288.9 ps), hold +1.8 ps at SS and +1.9 ps at FF, 1,013 Vt swaps, 139
cells added, every signal net routed again, 0 route violations. The whole sign-off run
(``signoff run signoff/rob_release.toml --record``) reads SIGNOFF OPEN, on slack and
electrical:

* setup -21.4 ps at SS in func, from the link SRAM's read data to ``lookup_complete_q[7]``,
  75 of 14,562 endpoints, -315.1 ps in all (-23.7 ps, 132 endpoints before); hold +1.8 ps;
* two pins over the slew limit at SS, ``_63199_/A`` at 0.335 ns and ``_55635_/A`` at
  0.331 ns against 0.32 ns (one pin before).

So the sizing took the miss from 132 to 75 endpoints and its total from -674.2 to -315.1 ps,
but not the worst path, which stays on the SRAM's read data.

ECO with buffers for the nets left over the slew limit (flow of b067656, run of 2026-12-24)
-------------------------------------------------------------------------------------------

The shared ECO now gives every net that ``repair_design`` leaves over the slew limit a buffer
beside its driver for its loads beyond 10 um (``runs/bank_route.rst``). At the release
partition ``repair_design`` reported 35 slew violations and put 48 buffers in 35 nets, and
three nets were still over the limit on the route stage's wires; each got its buffer. The
rest of the ECO ran as before: 9 cells sized, 1,013 Vt swaps, 142 cells added, every signal
net routed again, clean after seven iterations (18,911, 3,731, 2,841, 67, 5, 5, 0). Its report
reads setup -21.2 ps (TNS -255.8 ps), hold +2.4 ps at SS and +1.0 ps at FF.

The whole sign-off run (``signoff run signoff/rob_release.toml --record``) reads SIGNOFF OPEN
on slack and electrical:

* setup -21.2 ps at SS in func, the link SRAM's read data to ``lookup_complete_q[7]`` as
  before, 51 of 14,562 endpoints, -274.2 ps in all (75 endpoints, -315.1 ps at a70c712);
  hold +1.0 ps;
* one pin over the slew limit at SS, ``_55635_/A`` at 0.330 ns against 0.32 ns. The flow's
  extraction reads it under the limit, so the new buffers do not reach it; the ECO's 5% slew
  margin is 3 to 5% short of sign-off's extraction there.

The release loop of 894bb3b on the new outline (flow of 642f0ed, run of 2026-12-25)
-----------------------------------------------------------------------------------

The release loop now keeps each head's successor in a register, so the link SRAM's read data
only loads the lookup register (``runs/release_lookup.rst``). The partition was built again from
synthesis at its new width (70.632 um, core 14,383 um2), with its chains stitched again by clock
leaf and its tree without dummy loads. Detailed route was clean after eleven iterations (16,390,
4,138, 3,845, 357 ... 11, 0), and the ECO's full reroute after seven. The ECO's report read
setup -6.0 ps and hold -0.0 ps at FF.

======================================= ====================== ==========================
Figure (whole sign-off run)             b067656                642f0ed
======================================= ====================== ==========================
Setup at SS                             -21.2 ps, 51 endpoints -7.4 ps, 36 endpoints
                                        (link SRAM read data)  (``egr_ready`` into the
                                                               egress clock gates)
Output setup                            passes                 -2.7 ps (``init_handle[22]``)
Hold at FF                              +1.0 ps                -0.02 ps, one scan input
Pins over the slew limit at SS          1                      5 (worst 0.369 ns)
Utilization, final database             53.7%                  49.9% (54.6% over revision
                                                               B's core)
IR drop                                 passes                 0.47%, passes
Routing, DRC, LVS                       pass                   pass
======================================= ====================== ==========================

The verdict is SIGNOFF OPEN on slack and electrical (``signoff/pending``). The link SRAM's read
paths are gone from the failing set. The worst setup paths now start at the egress ready input
port and end at the egress entries' clock gate enables, and the worst slew pin is an output
buffer's input, which the ECO's slew step did not see over the limit on the flow's extraction. Not run: the top on this release partition.

The ECO's threshold-voltage pass on its own wires (flow of d33c95d, run of 2026-12-25)
--------------------------------------------------------------------------------------

The ECO of 642f0ed read setup -1.2 ps at SS after its sizing, and -6.0 ps once it had routed
every signal net again: the new wires moved the slack by several ps, and nothing came after the
route. Sign-off read the rest: the egress ready port into the entries' clock gates, whose RVT
gate has an enable setup of 79 ps at the slew there, the dispatch output ``init_handle[22]``
through an RVT INVx1 after the register's QN (233 ps of slew into 14.7 fF), and five slew pins,
each an INVx1 after an egress register's QN driving 96 um of wire to the output buffer at the
port (``egr_err[1]``, ``egr_handle[31]``, ``egr_handle[11]``), which the ECO had not listed on
the route stage's extraction.

Changes (``eco.tcl``, ``vt_late.tcl``, ``extract.tcl``):

* After the ECO's route the stage extracts the new wires and runs the threshold-voltage passes
  again, which change no wire: data cells one step faster on paths within 5 ps of zero
  (``vt_swap.tcl``), clock gates whose enable is within 5 ps one step faster, and data cells of
  hold misses one step slower where 20 ps of setup stays (``vt_late.tcl``, the top's ECO's two
  passes, now in a file of their own). Extraction runs in a session of its own
  (``extract.tcl``): extracted in the stage's own session, the database that it then wrote had
  lost the router's patches, and sign-off read 11,133 M2 minimum-area and 4,464 M3
  corner-spacing violations and a via missing from the GDS (a run of this change before the
  split, in a build folder of its own).
* The slew step lists nets over 90% of the limit on the route stage's extraction (40 nets after
  ``repair_design``, 7 at 100% before), and where a net's far loads lie more than 40 um off, its
  buffer goes halfway to them rather than beside the driver (35 buffers).
* The release partition's ECO repairs hold to 4 ps (``ECO_HOLD_MARGIN_rob_release``); the bank
  keeps 2 ps.

The ECO inserted 70 slew buffers through ``repair_design``, 35 of its own and 169 hold buffers,
and its full reroute came out clean after 31 iterations. On its own extraction it read setup
-3.6 ps and hold +1.3 ps at FF; 59 data cells and 8 clock gates moved faster, and no hold cell
slower, giving +0.3 ps and +1.1 ps.

The whole sign-off run (``make signoff-level-rob_release SIGNOFF_RECORD=--record`` at d33c95d
and 3168c05, main build) reads **SIGNOFF PASS rob_release**, 27 checks passed:

======================================= ========================== ==========================
Figure (whole sign-off run)             642f0ed                    d33c95d
======================================= ========================== ==========================
Setup at SS / TT / FF                   -7.4 / +88.0 / +121.2 ps   +0.3 / +92.8 / +124.5 ps
Output setup at SS                      -2.7 ps                    passes
Hold at SS / TT / FF                    +3.8 / +5.7 / -0.02 ps     +3.4 / +3.5 / +1.1 ps
Pins over the slew limit                5 at SS                    none
Cell area                               6,827.3 um2                6,833.8 um2
Routing, DRC, LVS                       pass                       pass
======================================= ========================== ==========================

Setup at SS passes by 0.3 ps: the flow's final report and sign-off agree within a fraction of a
ps here, and no margin is left. Not run at this commit: the bank's and the top's sign-off on this
release partition, which follow.

Two later changes to ``eco.tcl`` (2328a79, the retry of nets that the route leaves in violation,
and 863983a, the slew share per level, 90% here as before) leave this partition's ECO as it ran:
its route ended at zero violations, so the retry reads none, and its slew threshold is the same
288 ps; a later edit changed only comments. Its ECO stage was not run again for them: the stage's input record in the main build was
written anew by ``make`` for the new script, and the stage's outputs kept. The next clean
``make signoff`` runs it again.
