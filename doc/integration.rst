Manganite-ROB chip integration
==============================

Manganite-ROB reaches the chip as one hard macro, ``rob``, which the chip places eight times, once per packet-engine
cluster. Inside it stand four bank partitions, the release partition and the top's own logic, all on one clock
(``core_clk``, 909 ps) and one supply pair (VDD and VSS). The block takes every layer from M1 to M7 over its whole
outline. The chip connects to its signal pins on the west, south and east edges, feeds its M7 supply straps from above,
drives its clock, reset and scan pins, and leaves a 24 by 24 um keep-out inside the outline to the cluster's monitor.

The block is not signed off. ``rob_bank`` and ``rob_release`` read SIGNOFF PASS, built by the flow at d6fd2d9 with
the figures of their earlier runs (863983a and d33c95d). ``rob`` is the top of a829d96 on those partitions, and reads
SIGNOFF OPEN, with every open item listed at the end. These are the runs of record that the README names. Every figure
below names the run that it comes from, and the files named here are those of the hand-off (README, Hand-off) and the
project's own sources.

Outline
-------

Revision A is the block as the chip first receives it. Revision B comes later and gives up a strip along the whole
east edge, one twelfth of the release partition's width, taken from that partition. Everything west of the strip stays
where it is, and the column of port buffers along the east edge moves west with the edge.

============================== ======================== ========================
Item (um)                      Revision A               Revision B
============================== ======================== ========================
Die                            318.384 x 212.22         312.498 x 212.22
Area (um2)                     67,567                   66,318
Release partition, x           245.592 to 316.224       245.592 to 310.338
East port buffer column, x     316.224 to 318.384       310.338 to 312.498
Strip taken by revision B      none                     5.886
Sign-off                       partitions pass, top     release partition fails,
                               fails                    top not built
============================== ======================== ========================

Revision A's sizes come from ``flow/scripts/sizes.tcl`` and ``floorplan_rob.tcl``, and revision B's from revision A's
databases (``flow/scripts/revision_b.tcl``). The specification derives both (Floorplan, Sizing, and Revision B). The
release partition is 70.632 um wide, a whole multiple of twelve sites, so that revision B's strip (109 sites) stays on
the site grid.

The block's rows and its M1 and M2 rails run to its west and east edges, because its core is the die. The chip should
therefore keep its own cells a halo away from those edges.

Signal pins
-----------

The top has 1,546 signal pins and no pin on its north edge. Each pin is a single rectangle on the die edge. The
positions below are those of revision A, set by ``floorplan_rob.tcl`` and ``floorplan_rob_release.tcl``, and the
project's pin check found none of them misplaced on the top of a829d96.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 24 32

   * - Group
     - Pins
     - Edge
     - Layer
     - Pitch
     - Position
   * - ``eng0_*``
     - 285
     - West
     - M6
     - 0.256 um (four tracks), stepping over the M6 strap pairs
     - From y 6.672 um up, over bank 2, ending at least 10 um below the west channel (y 90.17 um)
   * - ``eng1_*``
     - 285
     - West
     - M6
     - As port 0
     - From y 122.128 um up, over bank 0, starting 10 um above the west channel
   * - ``eng2_*``, ``eng3_*``
     - 570
     - South
     - M3 and M5
     - At least two tracks (0.072 um on M3, 0.096 um on M5), clear of the M5 straps
     - x 123.128 to 151.496 um, east of the keep-out
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 51
     - South
     - M3 and M5
     - As ports 2 and 3
     - x 119.128 to 123.128 um, at the west end of the crossbar region's south edge
   * - ``egr_*``, ``tok_*``, ``disp_*``
     - 355
     - East
     - M4
     - 0.48 um (ten tracks)
     - y 20.94 to 190.86 um, at the heights of the release partition's own pins

The east pins are placed one by one from the south in a fixed order (``egr_data``, ``egr_handle``, ``egr_err``,
``egr_resp``, ``egr_valid``, ``egr_ready``, ``tok_*``, ``disp_*``, buses in bit order), and the west pins of each
engine port in name order.

The hand-off pin table (``rob_pins.csv``) lists every signal pin with its name, direction, layer, edge, centre and size
in um, one row a pin in name order, under a comment line with the die and a line with the column names. For revision A
these two lines read::

    # rob die 0.0000 0.0000 318.3840 212.2200
    name,direction,layer,edge,x,y,shape

Revision B keeps every west and south pin exactly, with its direction, layer, shape and coordinates. Each east pin
keeps its direction, layer and shape, its offset from the east edge, its height and its place in the order along the
edge, so the east pins' centres move from x 318.342 to 312.456 um. No pin appears or vanishes. How to check this is
given under Hand-off below.

Supply
------

The top's supply pins are its M7 straps. They run north to south over the whole height, 0.544 um wide and 0.096 um
apart, with a VDD and VSS pair every 10.8 um from 2.0 um in from the west edge (``flow/scripts/pdn.tcl``). The straps
whose columns cross the keep-out stop at its south edge and start again at its north edge, so the keep-out carries no
strap. The abstract also lists the ends of the M1 and M2 rails and of the M6 straps on the west and east edges as VDD
and VSS shapes. The block's own analysis feeds it on M7 only.

Below M7 the top has M1 and M2 rails and M5 and M6 straps (a pair every 5.4 um, 0.12 and 0.288 um wide) in the
crossbar region and the channels, and M6 straps over the banks. The banks bring their supply out on M5 and the release
partition on M6, and the top joins them with its M6 and M7 straps.

The static drop is budgeted at 3% of the supply per rail for the whole block, 1.5% inside a partition and 1.5% at the
top, because the drops of the two levels add (``signoff/*.limits.toml``, ``ir_drop_pct = 1.5`` at every level).
Sign-off feeds each level at the supply pins on its highest layer, so the top's figure takes every M7 strap at the
full supply voltage. At the top, sign-off loads each partition's whole power at one node, so its figure there is not
the drop at the partitions' pins. Two project checks stand in. ``make ir-partitions`` solves the top's M5 to M7 grid
with each partition's power, from its own sign-off run, spread over the vias that reach its supply pins, and reads the
drop at those pins. ``make ir-cells`` reads the top's own cells from sign-off's run.

=============== ======== ============================================================== ==========
Level           Limit    Worst static drop, VDD and VSS                                 Run
=============== ======== ============================================================== ==========
``rob_bank``    1.5%     0.79% and 1.04%, sign-off passes                               d6fd2d9
``rob_release`` 1.5%     0.46% and 0.47%, sign-off passes                               d6fd2d9
``rob``         1.5%     0.48% and 0.48% at the partitions' supply pins                 a829d96
                         (``make ir-partitions``), 1.39% and 0.80% at the top's own
                         cells (``make ir-cells``); sign-off reads 3.94% and 4.51% at
                         the banks' one-node loads
=============== ======== ============================================================== ==========

The chip must therefore bring VDD and VSS down onto every M7 strap, for example with M8 straps across them and vias at
each crossing, and hold its own drop to the straps within its own budget, since the block's 3% starts there.

The sign-off power at TT in mode ``func`` (``runs/signoff.csv``, ``power_mw``) is 240.3 mW for the whole block, on the
top of a829d96. Sign-off adds each partition's power from its own run, 50.2 mW per bank and 26.3 mW for the release
partition (both at d6fd2d9), so the top's own cells take about 13 mW. The SRAMs' share is
an estimate (see SRAM model below).

Keep-out
--------

The cluster's thermal and process monitor sits in a 24 by 24 um square from (94.128, 48) to (118.128, 72) um, centred
at a third of revision A's width and 60 um up from the south edge. The block places no cell there, and no routing or
power on any layer from M1 to M7, and keeps its own cells 2.16 um clear of it. Revision B keeps revision A's
coordinates and does not centre the square again on its narrower die. The project's check found no cell and no shape
in the keep-out on the top of a829d96.

The hand-off abstract of either revision obstructs M1 to M7 over the whole outline except the keep-out, which it leaves
open on every one of those layers. The hand-off compares that hole with the keep-out box and fails if they differ. The
chip places the monitor in the hole that it reads from the abstract, and wires it there. Chip straps on M8 and above may
cross the keep-out, but only the monitor's own wires and vias may come down into it.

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

On the top of a829d96 sign-off's clock check passes. At every corner the registers on port paths stand within 45.5 ps
(5% of the period) of the registers' mean arrival, and no register clock pin sees more than 60 ps of slew at TT. The
top's hand-off of that database reads an insertion delay from the pin to its 3,448 registers of 326.6 to 373.1 ps
(mean 353.3) at SS, 261.6 ps mean at TT and 209.6 ps mean at FF.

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

On the top of a829d96 sign-off's timing passes at every corner in both modes, with setup at +15.0 ps at SS. Flat
timing across the hierarchy (``make signoff-checks``) misses setup by 11.8 ps at SS in mode ``func`` on ``tok_ready``
into the release partition's token registers. Until that is closed, ``tok_ready`` meets its registers at SS only if the
chip delivers it that much inside its budget. In the hand-off SDC every budget refers to one register, chosen at SS, and the reports at TT and FF use the
same register.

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
``scan_en``. Chains 0 to 11 pass straight through the banks' scan pins (bank b holds chains 3b to 3b+2), chains 12 to
19 through the release partition's, and chains 20 to 23 run through the top's own flip-flops, 861 to 862 of them a
chain on the top of a829d96.

The block has two modes. In mode ``func``, ``scan_en`` and ``scan_in`` are held low. In mode ``shift``, ``scan_en`` is
high, which also opens every clock gate, and ``scan_clk`` (10 ns, 100 MHz) is defined on the ``core_clk`` pin. The
chip's clock controller selects the scan clock upstream, so there is no clock mux inside the block. Stuck-at capture
is clocked by ``scan_clk`` with ``scan_en`` low through the functional paths, and no separate capture mode is timed.

Every scan flip-flop (SDFH) has an inverted output, so each link of a chain inverts. Each level's ``scan_chains.txt``
in its build folder lists every chain's flip-flops in order with the inversion parity. Both partitions stitch their
chains again by clock leaf after the clock tree, with the same members and lengths in another order. The two
synchronizer flip-flops stay plain and are in no chain. The project's scan shift simulation passed through every chain
at every level on the top of a829d96 and its partitions.

SRAM model
----------

Every SRAM is the kit's ``fakeregfile_128x64``, 29 in all. Its timing view is typical only, and sign-off derates it by
10% at every corner. Every figure that rests on it is an estimate:

* setup and hold on paths into or out of the SRAMs, and the hold margins at FF on the SRAM inputs,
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
except the chain lists, which this document adds.

* The top reads 13 pins over the slew limit at SS (worst 0.362 ns) and none at TT (a829d96). They are the read-return
  merge nets from the west channel's mouth to the release partition, which run 145 um with no repeater. The coupling
  of the ECO's own route takes them over the limit.
* Sign-off's static drop at the top is a ``tool:`` row, with the project's checks of the partitions' supply pins and
  of the top's own cells standing in (Supply above).
* Flat timing misses on ``tok_ready`` (Port budgets above). The clock report reads up to 75.6 ps of launch-to-capture
  difference across the partition boundaries against 30 ps, with bank 3 latest (a829d96).
* The release partition passes setup at SS by 0.3 ps (d33c95d), with no margin left against a later change of its
  views.
* Revision B's release partition is built from revision A's and its pins match, but its sign-off fails. Setup misses
  by 47.9 ps at SS on the release loop, because its global placement needs a target density of its own on the
  narrower core, and the ``frozen`` check does not accept the chains that revision B stitches again
  (``runs/revision_b.rst``). Revision B's top waits for revision A's, so revision B has no hand-off and
  ``make check-pins`` fails.
* The top's hand-off was run on the top of a829d96 (``make handoff-rob``), and its abstract passes the keep-out
  check. The partitions' full hand-off sets and revision B's were not run. The scan chain lists are not part of the
  hand-off set.
* ``make signoff`` has not been run from a clean checkout on this floorplan.
* The slot-life Murphi model is explored to 16 steps and does not reach slot reuse.
