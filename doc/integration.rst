Manganite-ROB chip integration
==============================

Manganite-ROB reaches the chip as one hard macro, ``rob``, which the chip places eight times, once per packet-engine
cluster. Inside it stand four bank partitions, the release partition and the top's own logic, all on one clock
(``core_clk``, 909 ps) and one supply pair (VDD and VSS). The block takes every layer from M1 to M7 over its whole
outline. The chip connects to its signal pins on the west, south and east edges, feeds its M7 supply straps from above,
drives its clock, reset and scan pins, and leaves a 24 by 24 um keep-out inside the outline to the cluster's monitor.

The block is not signed off. ``rob_bank`` reads SIGNOFF PASS at b067656, while ``rob_release`` (b067656) and ``rob``
(1ee5f84, on the partitions of a70c712) read SIGNOFF OPEN, and every open item is listed at the end. All of these runs,
and the hand-off that was made from them at d6c0ab4, are on the older floorplan of 292.464 by 194.94 um. The flow at
b0d4473 builds a larger floorplan of 318.384 by 212.22 um, which has been run only as far as the top's first global
route (experiments from 04ca63a to 15df3de, ``runs/top_route.rst``). That is why every figure below names its run, and
the two floorplans are given side by side wherever they differ. The files named here are those of the hand-off
(README, Hand-off) and the project's own sources.

Outline
-------

Revision A is the block as the chip first receives it. Revision B comes later and gives up a strip along the whole
east edge, one twelfth of the release partition's width, taken from that partition. Everything west of the strip stays
where it is, and the column of port buffers along the east edge moves west with the edge.

============================== ===================== ===================== =====================
Item (um)                      Revision A, flow      Revision B, flow      Revision A, 1ee5f84
============================== ===================== ===================== =====================
Die                            318.384 x 212.22      312.498 x 212.22      292.464 x 194.94
Area (um2)                     67,567                66,318                57,013
Release partition, x           245.592 to 316.224    245.592 to 310.338    219.024 to 290.304
East port buffer column, x     316.224 to 318.384    310.338 to 312.498    290.304 to 292.464
Strip taken by revision B      none                  5.886                 none
Keep-out                       (94.128, 48) to       (94.128, 48) to       (85.488, 48) to
                               (118.128, 72)         (118.128, 72)         (109.488, 72)
State                          first global route    not built             sign-off OPEN
============================== ===================== ===================== =====================

The flow's columns come from ``flow/scripts/sizes.tcl`` and ``floorplan_rob.tcl`` at b0d4473, and the specification
derives them (Floorplan, Sizing). The release partition is 70.632 um wide, a whole multiple of twelve sites, so that the
strip of 5.886 um (109 sites) stays on the site grid. On the older floorplan the strip would be 5.94 um, which gives a
revision B die of 286.524 um. Note that the specification's section Revision B still quotes the first cut's strip of
about 3.2 um and a die of 296.8 by 200 um, and the table above supersedes those figures.

The block's rows and its M1 and M2 rails run to its west and east edges, because its core is the die. The chip should
therefore keep its own cells a halo away from those edges.

Signal pins
-----------

The top has 1,546 signal pins and no pin on its north edge. Each pin is a single rectangle on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 20 20 16

   * - Group
     - Pins
     - Edge
     - Layer
     - Pitch
     - Position in the flow (revision A)
     - Position at 1ee5f84
   * - ``eng0_*``
     - 285
     - West
     - M6
     - 0.256 um (four tracks), stepping over the M6 strap pairs
     - From y 6.672 um up, over bank 2, ending at least 10 um below the west channel (y 90.17 um)
     - y 14.096 to 100.368 um
   * - ``eng1_*``
     - 285
     - West
     - M6
     - As port 0
     - From y 122.128 um up, over bank 0, starting 10 um above the west channel
     - y 100.624 to 187.664 um
   * - ``eng2_*``, ``eng3_*``
     - 570
     - South
     - M3 and M5
     - At least two tracks (0.072 um on M3, 0.096 um on M5), clear of the M5 straps
     - x 123.128 to 151.496 um, east of the keep-out
     - x 90.396 to 122.661 um
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 51
     - South
     - M3 and M5
     - As ports 2 and 3
     - x 119.128 to 123.128 um, at the west end of the crossbar region's south edge
     - x 86.445 to 90.333 um (``core_clk`` on M3 at 86.445 um)
   * - ``egr_*``, ``tok_*``, ``disp_*``
     - 355
     - East
     - M4
     - 0.48 um (ten tracks)
     - y 20.94 to 190.86 um, at the heights of the release partition's own pins
     - y 12.30 to 182.22 um

The flow's positions are set by ``floorplan_rob.tcl`` and ``floorplan_rob_release.tcl`` at b0d4473 and have not been
built past global route. The positions at 1ee5f84 are read from the top's hand-off pin table at d6c0ab4, and they
follow the older rules: engine ports 0 and 1 meet around the middle of the west edge, and ports 2 and 3 spread over the
whole south edge of the crossbar region, partly below the keep-out. The east pins are placed one by one from the south
in a fixed order (``egr_data``, ``egr_handle``, ``egr_err``, ``egr_resp``, ``egr_valid``, ``egr_ready``, ``tok_*``,
``disp_*``, buses in bit order), and the west pins of each engine port in name order.

The hand-off pin table (``rob_pins.csv``) lists every signal pin with its name, direction, layer, edge, centre and size
in um, under a comment line with the die. The first lines of the table at 1ee5f84 read::

    # rob die 0.0000 0.0000 292.4640 194.9400
    name,direction,layer,edge,x,y,shape
    core_clk,input,M3,south,86.4450,0.0185,0.0180x0.0370

Revision B keeps every west and south pin exactly, with its direction, layer, shape and coordinates. Each east pin
keeps its direction, layer and shape, its offset from the east edge, its height and its place in the order along the
edge, so in the flow's revision B the east pins' centres move from x 318.342 to 312.456 um. No pin appears or vanishes.
How to check this is given under Hand-off below.

Supply
------

The top's supply pins are its M7 straps. They run north to south over the whole height, 0.544 um wide and 0.096 um
apart, with a VDD and VSS pair every 10.8 um (``flow/scripts/pdn.tcl``, offset 2.0 um from the west edge). In the
abstract of the hand-off at d6c0ab4 (top of 1ee5f84) the VSS straps start at x 1.728 + 10.8k um and the VDD straps at
x 2.368 + 10.8k um for k from 0 to 26, and one more pair stands at the east edge (VDD from 290.816 um, VSS from
291.456 um). The two pairs that cross the keep-out (k = 8 and 9) stop at y 47.928 um and start again at 72.072 um, so
the keep-out carries no strap. The same abstract also lists the ends of the M1 and M2 rails and of the M6 straps on
the west and east edges as VDD and VSS shapes. The block's own analysis feeds it on M7 only.

Below M7 the top has M1 and M2 rails and M5 and M6 straps (a pair every 5.4 um, 0.12 and 0.288 um wide) in the
crossbar region and the channels, and M6 straps over the banks. The banks bring their supply out on M5 and the release
partition on M6, and the top joins them with its M6 and M7 straps.

The static drop is budgeted at 3% of the supply per rail for the whole block, 1.5% inside a partition and 1.5% at the
top, because the drops of the two levels add (``signoff/*.limits.toml``, ``ir_drop_pct = 1.5`` at every level).
Sign-off feeds each level at the supply pins on its highest layer, so the top's figure takes every M7 strap at the
full supply voltage.

=============== ======== ================================== ==============================
Level           Limit    Sign-off                           Run
=============== ======== ================================== ==============================
``rob_bank``    1.5%     passes                             b067656
``rob_release`` 1.5%     passes                             b067656
``rob``         1.5%     0.71%                              1ee5f84
=============== ======== ================================== ==============================

The chip must therefore bring VDD and VSS down onto every M7 strap, for example with M8 straps across them and vias at
each crossing, and hold its own drop to the straps within its own budget, since the block's 3% starts there. The
keep-out rule covers M1 to M7 only. Chip straps on M8 and above may cross it, but no via may come down into it.

The sign-off power at TT in mode ``func`` (``runs/signoff.csv``, ``power_mw``) is 50.6 mW per bank and 26.0 mW for the
release partition (b067656), and 13.3 mW for the top's own cells (1ee5f84). That is about 242 mW per copy of the
block, taken from runs on different commits, and the SRAMs' share is an estimate (see SRAM model below).

Keep-out
--------

The cluster's thermal and process monitor sits in a 24 by 24 um square centred at a third of revision A's width and
60 um up from the south edge. The block places no cell there, and no routing or power on any layer from M1 to M7. It
also keeps its cells 2.16 um clear of the keep-out all round. Revision B keeps revision A's coordinates and does not
centre the square again on its narrower die.

============================== ============================== ==============================
Revision                       Lower left (um)                Upper right (um)
============================== ============================== ==============================
A, flow at b0d4473             (94.128, 48.0)                 (118.128, 72.0)
B, flow at b0d4473             (94.128, 48.0)                 (118.128, 72.0)
A, run of record (1ee5f84)     (85.488, 48.0)                 (109.488, 72.0)
============================== ============================== ==============================

Two things need care. The abstract of the hand-off at d6c0ab4 obstructs M1 to M7 as one rectangle over the whole
outline, keep-out included, so the chip must take the keep-out from the table above and not from the LEF. Sign-off at
1ee5f84 also found 10 signal wire shapes inside the keep-out (``make signoff-checks``), and that item is open.

Clock
-----

``core_clk`` is the only functional clock, 909 ps at SS 0.63 V 100 C with 5% derates and 27 ps of setup uncertainty
and 8 ps of hold uncertainty. Inside the block one trunk runs from the pin to the five partition clock pins and the
top's registers. The top drives each partition's pin early by that partition's insertion delay, so that the chip sees
a single clock pin with one insertion delay.

The port budgets below count from the mean clock arrival at the block's registers (``at_mean_arrival`` in
``constraints/rob.sdc``), not from the pin. The chip should therefore treat the block as the block treats its own
partitions (specification, Clock tree). The chip's tree drives ``core_clk`` early by the block's insertion delay, so
that the chip's registers on the block's ports are clocked together with the block's registers. The insertion delay
is measured from the pin with no driving cell, which is how the Liberty views see it. The hand-off writes it at each
corner into ``build/handoff/REVISION/work/rob/views_CORNER/reports/insertion_VIEW.txt`` (minimum, mean and maximum over
the top's registers, and their count), and the hand-off SDC fixes the budgets' reference to the register nearest the
mean at SS. The chip should balance at SS and check TT and FF with the Liberty views, since the insertion delay
differs by corner.

The figures of the current run of record come from the top's sign-off at 1ee5f84, on the partitions of a70c712 and
on the older floorplan (``runs/top_route.rst``). They will change when the top is rebuilt.

=================================================== ==================== ======================================
Figure at SS unless noted                           Value                Note
=================================================== ==================== ======================================
Mean arrival at the top's registers                 457.1 ps             counts the SDC's BUFx2 on ``core_clk``
Earliest port register (port 2's ``out_select[3]``) 363.4 ps
Port-register skew at SS, TT and FF                 93.6, 71.9, 59.4 ps  limit 45.5 ps (5% of the period)
Partition pins against the top's mean               within 4 ps          after the ECO's feed swaps
=================================================== ==================== ======================================

Port budgets
------------

Every port was timed with a BUFx2_ASAP7_75t_R driving it and 5 fF of load, clock included. Each budget is the time the
chip's side may take outside the pin, counted from the block's mean register clock arrival. An input budget covers the
chip's register and wire up to the pin, and an output budget the wire and the chip's register setup after it. The
budgets stand in ``signoff/rob.limits.toml`` (``[[timing.port]]``) and ``constraints/rob.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Mode
   * - ``engP_valid``, ``engP_data``, ``engP_mask``, ``engP_slot``, ``engP_stage``
     - in
     - 400
     - 0
     - ``func``
   * - ``engP_ready``
     - out
     - 450
     - 0
     - ``func``
   * - ``disp_valid``, ``disp_slot``, ``disp_domain``, ``disp_expected``, ``disp_handle``
     - in
     - 450
     - 0
     - ``func``
   * - ``disp_ready``
     - out
     - 450
     - 0
     - ``func``
   * - ``tok_ready``
     - in
     - 450
     - 0
     - ``func``
   * - ``tok_valid``, ``tok_slot``
     - out
     - 450
     - 0
     - ``func``
   * - ``egr_ready``
     - in
     - 400
     - 0
     - ``func``
   * - ``egr_valid``, ``egr_data``, ``egr_handle``, ``egr_err``, ``egr_resp``
     - out
     - 360
     - 0
     - ``func``
   * - ``scan_in``, ``scan_en``
     - in
     - 363.6 (40%)
     - 0
     - ``func``
   * - ``scan_out``
     - out
     - 363.6 (40%)
     - 0
     - ``func``
   * - Every port but ``rst_n`` and ``core_clk``
     - in, out
     - 4,000 (40%)
     - 0
     - ``shift``, on ``scan_clk``
   * - ``rst_n``
     - in
     - 909 from the pin to the synchronizer
     - no hold check
     - both

The top's sign-off at 1ee5f84 misses setup by 27.8 ps at SS on engine port 0's valid, whose path runs into its skid
buffer's clock gates (11 endpoints). Until the top is rebuilt and signed off, ``eng0_valid`` meets its registers at SS
only if the chip delivers it 27.8 ps inside its 400 ps budget. In the hand-off SDC every budget refers to one register,
chosen at SS, and the reports at TT and FF use the same register.

Reset
-----

``rst_n`` is asynchronous and active low. It goes to the synchronizer alone (``u_reset_sync``, two plain flip-flops),
and from there through one pipeline register at the top (``reset_n_pipe``) into each partition's ``rst_n`` input
register and into the top's own ``reset_n_q``. Every register of every level therefore leaves reset on the same edge.
All registers reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset, so ``core_clk`` must
run while ``rst_n`` is low.

Reset takes effect 3 to 6 cycles after ``rst_n`` falls and ends 3 to 6 cycles after it rises. While any level is in
reset every ready, ``tok_valid`` and ``egr_valid`` is low (Manganite-ROB interface, Reset). The chip must also reset
the engines with the block, or hold the first dispatch record after a reset as the interface describes, because a
write left over from before the reset can merge into a new packet. SRAM contents survive a reset and are not trusted.
Inside the block the wire from the pin to the synchronizer is bounded to 909 ps, and the pin has no hold check.

Scan
----

The block has 24 scan chains with their own ports (``scan_in[23:0]``, ``scan_out[23:0]``) and one shift enable,
``scan_en``. Chains 0 to 19 pass straight through the partitions' scan pins, and chains 20 to 23 run through the top's
own flip-flops. The lengths are those of ``make signoff-checks`` at 1ee5f84 (partitions of a70c712).

============ ============================================= ====================
Chains       Level                                         Flip-flops a chain
============ ============================================= ====================
0 to 11      Bank b holds chains 3b to 3b+2                957 to 958
12 to 19     Release partition                             900 to 901
20 to 23     Top                                           861 to 862
============ ============================================= ====================

The block has two modes. In mode ``func``, ``scan_en`` and ``scan_in`` are held low. In mode ``shift``, ``scan_en`` is
high, which also opens every clock gate, and ``scan_clk`` (10 ns, 100 MHz) is defined on the ``core_clk`` pin. The
chip's clock controller selects the scan clock upstream, so there is no clock mux inside the block. Stuck-at capture
is clocked by ``scan_clk`` with ``scan_en`` low through the functional paths, and no separate capture mode is timed.

Every scan flip-flop (SDFH) has an inverted output, so each link of a chain inverts. Each level's ``scan_chains.txt``
in its build folder lists every chain's flip-flops in order with the inversion parity, and the scan shift simulation
of 1ee5f84 passed through all 24 chains of the top in 2,048 cycles. The two synchronizer flip-flops stay plain and are
in no chain. Since 68ddb86 the partitions restitch their chains by clock leaf after the clock tree, with the same
members and lengths in another order, and no routed partition has been built with it yet.

SRAM model
----------

Every SRAM is the kit's ``fakeregfile_128x64``, 29 in all. Its timing view is typical only, and sign-off derates it by
10% at every corner. Every figure that rests on it is an estimate:

* setup and hold on paths into or out of the SRAMs, such as the release partition's -21.2 ps, which starts at the link
  SRAM's read data, and the hold margins at FF on the SRAM inputs,
* the SRAMs' share of the power, and the static drop that follows from it.

The kit has no layout for the macro, so the SRAM cells in the hand-off GDS are empty, and nothing inside them has been
checked for DRC or LVS. The behavioural model in ``models/`` returns an inverted word on a same-row read and write,
which the macro leaves undefined.

Hand-off
--------

``make handoff`` writes each level's set from its final database into ``build/handoff/REVISION/LEVEL/``. The README's
Hand-off table lists the files. For the chip the top's own set is enough to place, route and time the block: its LEF,
its Liberty at SS, TT and FF (mode ``func`` only), its GDS with the partitions merged in, its parasitics and its SDC of
each mode. A gate-level simulation of the chip also needs the partitions' netlists from their sets and the SRAM model
from ``models/``. Shift timing is not in the Liberty views and is checked with the netlist, the parasitics and
``rob_shift.sdc``.

Revision B's pins are checked against revision A's from the two pin tables. With revision B built in a folder of its
own, both revisions' hand-offs go under one root::

    make handoff REVISION=B ROB_BUILD=/path/to/revision-b/build HANDOFF_ROOT=$PWD/build/handoff
    make check-pins HANDOFF_ROOT=$PWD/build/handoff

``make check-pins`` runs ``scripts/check_pins.py`` on the release partition and the top, and the script also reads
DEFs. It prints every difference in a table and exits with 1, or with 2 when it cannot read a table or a DEF. In
``runs/handoff.rst`` a revision B of the release partition with one west pin moved by a track and two east pins
swapped failed with five rows. The tables hold signal pins only, so the M7 straps of the two abstracts are compared
separately. The pairs west of the strip should stay where they are, since ``pdn.tcl`` counts them from the west edge.

Open items
----------

The block is not signed off. The items below stand in ``signoff/pending`` and in the README's list of open items,
except the missing revision B step in the flow, the abstract's keep-out and the chain lists, which this document adds.

* The release partition misses setup by 21.2 ps at SS (51 endpoints) from the link SRAM's read data, and one pin is
  over the slew limit (b067656). The fix is a change to the link write buffer or the lookup, which the RTL freeze
  excludes.
* The top at 1ee5f84 misses setup by 27.8 ps and hold by 4.7 ps at TT and 13.5 ps at FF, its port-register skew is
  93.6 ps, 1,422 pins are over the slew limit at SS and 5 clock pins over 60 ps of slew at TT.
* The top's route at 1ee5f84 does not converge: 4,105 violations, 585 deck markers, 120 shorts and 10 wire shapes in
  the keep-out, so routing, DRC and LVS are open.
* The top has not been routed or signed off on the partitions of b067656. Its run at ac1a765 was stopped in detailed
  route.
* Flat timing across the hierarchy misses setup by 35.8 ps at SS, and the reset pipeline's boundary into bank 0 misses
  by 90.0 ps in the clock report (1ee5f84).
* Both partitions miss their utilization after routing (bank 56.5%, release 53.7%, 58.8% over revision B's core).
  The restitched chains of 68ddb86 have been run only through the clock tree stage.
* The current floorplan (318.384 by 212.22 um) has been run only to the top's first global route, and the bank's new
  outline voids its sign-off pass. Every measured figure in this document is from the older floorplan.
* Revision B has not been built and has no hand-off, so ``make check-pins`` fails. ``sizes.tcl`` derives the keep-out
  and the south pins from the die's width, so revision B must take them from revision A's database, and the flow has
  no such step yet. On the older floorplan revision B also needed supply straps of its own for the east port column
  (``runs/floorplan_sizing.rst``).
* The hand-off has been run only on copies of the signed-off databases. The top's set holds the partitions of a70c712
  and so does not match the partitions' sets of b067656, and its figures in mode ``shift`` differ from sign-off's.
* The hand-off abstract obstructs the keep-out with the rest of the outline, and the scan chain lists are not part of
  the hand-off set.
* The bank's mutant 103 survives, since no port stimulus reaches it.
* The slot-life Murphi model is explored to 16 steps and does not reach slot reuse.
* ``make signoff`` took 4 h 28 min at 1b701fb with other jobs beside it, so that time is an upper bound.
