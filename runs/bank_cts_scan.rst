Bank clock tree: scan chains by clock leaf
==========================================

The bank is placed at 53.0% of its core and leaves the clock tree stage well above its
ceiling of 54%. In our build of the flow at a81bea8 (synthesis to placement from an empty
folder, then the tree stage on 4 threads) the stage ended at 56.3%. Most of the growth came
from two kinds of cells that do no work in the function: hold buffers on the scan links and
the tree builder's dummy loads.

Cause
-----

The chains are stitched at global placement by location (``scan_stitch.tcl``), before the
tree exists. The tree then clusters the flip-flops into leaves of about seven, and the six
queue entries' gated trees overlap the ungated one over most of the block, so neighbours in a
chain usually sit on different leaves. Each link is a QN driving the next SI directly,
which has no delay to spare against the skew between two leaves, the SDC's 8 ps of hold
uncertainty and the 5 ps margin of hold repair. We traced every SI back to its driving
flip-flop on the stage's database with a scratch script:

================================ ============== ===============
Scan link (flip-flop to SI)      Links          Hold buffers
================================ ============== ===============
Both flip-flops on one leaf      733            0
On different leaves              2,137          1,242
================================ ============== ===============

So 1,242 of the 1,523 hold buffers sat on links between leaves, and none on links within a
leaf. The tree builder also added 343 dummy loads (``clkload*``, 42.5 um2, 0.6 points) to
even out the loads of its leaf buffers.

Change
------

The clock tree stage now stitches every chain again right after ``clock_tree_synthesis``
(``flow/scripts/scan_restitch.tcl``, sourced from ``cts.tcl``). Each chain is traced in the
database from its ``scan_in`` port, through any buffer that repair put on a link, to its
``scan_out`` port. Its flip-flops are grouped by the net on their CLK pin. From the scan
input on, the group holding the nearest flip-flop comes next, and each group is walked from
its nearest flip-flop on. As at stitching, a chain never ends on a reset synchronizer's first
stage, and every link inverts. Buffers left driving nothing by the old links are removed
through the resizer (``remove_buffers``). An earlier version deleted them from the database
directly, and ``repair_design`` then stopped with a segmentation fault at the release
partition, where 16 such buffers were left.

The re-stitch keeps each chain's members, so the length, inversion and ports of every chain
stay as placed, and so do the top's pass-through chains, which take their lengths from the
partitions' lists. Regrouping across chains would save little. A leaf split between two
chains costs one extra link between leaves. At the bank there are 491 such links against at
least 401 for 404 leaves in three chains, and at the release partition 1,273 against 942.
At the rates measured after the change (247 hold buffers on 491 such links at the bank, 481
on 1,273 at the release partition) that is about 45 and 125 buffers, or 0.05 and 0.07
points.

``scan_chains.txt`` is written again in the new order, and the placement's order goes to
``scan_chains_place.txt``, which the scan check uses for the placed netlist. The scan ports
all lie on the bank's south edge, so every chain runs out and back either way.

The partitions' trees are now built with ``-dont_use_dummy_load``. The flip-flops' clock
arrivals barely moved without them: at SS they spread by 45.3 ps against 45.0 ps at the bank,
and by 46.5 ps against 45.9 ps at the release partition. The top keeps its dummy loads,
because its tree has not been built without them.

Results
-------

Both runs are the tree stage in our build on the same placed database, the first with the
flow of a81bea8 and the second with that of 68ddb86. Arrivals are at the flip-flops' clock
pins, as ``cts.summary.txt`` reports them, and the utilization is
``scripts/check_floorplan.py --only utilization`` on ``6_cts.odb``.

======================================== ======================= =======================
Bank, clock tree stage                   Before (a81bea8)        After (68ddb86)
======================================== ======================= =======================
Hold buffers (``repair_timing -hold``)   1,523                   576
Of them on scan links between leaves     1,242                   247
Scan links between leaves                2,137 of 2,870          491 of 2,870
Scan wire, flip-flop to flip-flop        4,254 um                6,535 um
Clock buffers (``clkbuf*``)              465                     465
Dummy loads                              343                     0
Instance area (``report_design_area``)   4,087 um2               3,975 um2
Utilization over the core                56.3%                   54.8%
Setup WNS at SS after repair             +5.2 ps                 +9.6 ps
Hold WNS at FF and SS after repair       +1.7 ps, +11.2 ps       +3.3 ps, +6.1 ps
Flip-flop clock at SS, min/mean/max      204.1 / 237.6 / 249.1   201.4 / 235.6 / 246.7
Flip-flop clock at FF, min/mean/max      111.2 / 131.4 / 140.4   109.4 / 130.2 / 139.9
``report_clock_skew`` setup, hold        194.2 ps, 110.8 ps      192.2 ps, 108.7 ps
======================================== ======================= =======================

The skew that ``report_clock_skew`` gives includes the clock gates' CLK pins, which are
clocked about 90 ps early by construction (``bank_cts.rst``). Hold repair found 548 failing
endpoints after the change, against 1,489 before. The three buffers that the re-stitch
removed had joined the old last flip-flops to the ``scan_out`` port buffers.

Two intermediate bank runs separate the parts. With the re-stitch alone, in a first version
that ordered the groups by a serpentine over their centres, hold repair added 555 buffers
(55.3%). The same order without dummy loads gave 546 buffers (54.7%) and 7,049 um of scan
wire. The nearest-group order that the flow keeps gave 576 buffers and 6,535 um. The two
orders differ by 0.1 points and 7% of scan wire, and which one needs fewer hold buffers
depends on which leaves happen to meet.

The release partition went through the same two runs (8 chains of 900 and 901 flip-flops):

======================================== ======================= =======================
Release partition, clock tree stage      Before (a81bea8)        After (68ddb86)
======================================== ======================= =======================
Hold buffers                             2,593                   1,139
Of them on scan links between leaves     1,953                   481
Scan links between leaves                4,749 of 7,199          1,273 of 7,199
Scan wire, flip-flop to flip-flop        11,690 um               17,063 um
Clock buffers                            1,062                   1,062
Dummy loads                              811                     0
Instance area                            7,119 um2               6,913 um2
Utilization over the core                53.4%                   51.9%
Setup WNS and TNS at SS after repair     -2.6 ps, -2.6 ps        -1.2 ps, -5.4 ps
Hold WNS at FF and SS after repair       +2.3 ps, +5.4 ps        +2.7 ps, +5.4 ps
Flip-flop clock at SS, min/mean/max      287.6 / 313.8 / 333.5   286.3 / 312.0 / 332.8
Flip-flop clock at FF, min/mean/max      158.2 / 170.6 / 183.2   157.7 / 169.6 / 183.8
======================================== ======================= =======================

At the release partition ``repair_design`` after the re-stitch added 5 buffers on 2 nets for
slew, which it had not needed before.

Scan check
----------

``scripts/scan_shift.py`` simulated only what ``scan_out`` shows: each chain must return its
input after exactly its listed length with its listed inversion. The bank's tree netlist
checked against the placement's chain list, where almost every position had changed, still
passed, since the lengths had not. The check now also samples the QN of every listed
flip-flop on 32 cycles while a pseudo-random run fills the chains, and compares it with the
bit that entered that many edges before. On the same stale list it misses all three chains,
with all 957 flip-flops of chain 0 and 957 of 958 in chains 1 and 2 out of place. It runs on
the tree stage's netlist with ``--stage cts`` (``make scan-shift-cts``), and a second bad
case, ``tests/cases/scan_shift_listed_order.txt``, exchanges positions 100 and 200 of the
bank's chain 1 in the list only.

============================================ ========== ============================================
Run (bank unless named)                      Result     Figure
============================================ ========== ============================================
``--stage cts``, bank and release            PASS       3 and 8 chains, 3,006 and 2,835 cycles
``--stage place``, bank and release          PASS       placement's lists (``scan_chains_place.txt``)
``scan_shift_swapped_links.txt``, place/cts  MISS       chain 1 seen after 858 edges
``scan_shift_listed_order.txt``, place/cts   MISS       chain 1, positions 100 and 200
Tree netlist, placement's list               MISS       3 of 3 chains, 957 flip-flops out of place
============================================ ========== ============================================

Not run
-------

The top was not built, so its tree stage has not run the re-stitch (its own chains 20 to
23, with the pass-through lines copied) or been checked by the scan shift. Neither partition
was routed or signed off with the change, so the utilization after routing and the effect of
the longer scan wire (+54% at the bank) on the bank's congested route are not known. The
final-stage scan check and ``make signoff-checks`` were not run. Both partitions still
miss their ceilings at this stage (54.8% against 54% at the bank, 51.9% against 51% at the
release partition). What is left over placement is mostly the tree itself: 465 clock
buffers at the bank, 403 of them leaves with about seven flip-flops each. In scratch runs
``-sink_buffer_max_cap_derate`` at 0.02 and 0.04 built the same tree. Ordering the groups
so that links run from later to earlier leaves, which would save hold buffers on the
remaining 491 links, was not tried.
