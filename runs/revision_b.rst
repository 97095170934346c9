Revision B: first runs of the flow
==================================

Revision B narrows the block by one twelfth of the release partition's width along its east edge. ``make revision-b``
builds the release partition and the top again in ``build/B`` from revision A's netlists, bank and final databases.
The floorplan scripts (``floorplan_rob_release_b.tcl``, ``floorplan_rob_b.tcl``) take the outline, the partitions'
places, the keep-out and every pin from revision A's database, and the floorplan stage is kept only if the pin tables
of both databases pass ``scripts/check_pins.py``. Every later stage is revision A's script, unchanged.

Revision A's final databases were being rebuilt while we ran, so we ran on copies in ``/var/cache/h_revb`` of what
existed in the main build on 2026-12-24 at about 23:00. There were two sets, and neither is a signed-off revision A.

* The release partition of the current floorplan (70.632 x 212.22 um) had reached global route (22:54). We took its
  ``7_groute.odb`` as revision A's database (``REVISION_A_DATABASE=7_groute.odb``), with the netlist that it was
  built from.
* The final databases of the release partition (b067656) and the top (1ee5f84) are of the earlier floorplan, with a
  die of 292.464 x 194.94 um and a release partition 71.28 um wide. No top database of the current floorplan
  existed, so the top was run on this set only.

Every stage ran on 4 threads with the branch's scripts (c6be6cb to 372b734, which differ only in the top's floorplan
and make rules). Detailed route was not run.

Release partition, current floorplan
------------------------------------

The strip is 5.886 um (109 sites), so the partition is 64.746 x 212.22 um with a core of 13,147 um2 against 14,383.
The floorplan's pin check read::

    rob_release: revision A .../pins/A/rob_release_pins.csv, die 70.6320 x 212.2200 um; revision B .../pins/B/rob_release_pins.csv, die 64.7460 x 212.2200 um
    PASS rob_release: 914 pins match (355 east, 559 west)

We ran revision B through global route (``make REVISION=B ... groute-rob_release``). For revision A we ran the same
stages of this branch on the same netlist in a build of its own. Its floorplan and global placement came out byte for
byte the same as the main build's, so the edits to the make rules leave revision A's stages as they were.
Utilization is ``scripts/check_floorplan.py`` over the core, with the target of each revision.

============================================= ======================= =======================
Stage, figure                                 Revision A              Revision B
============================================= ======================= =======================
Global placement, end                         iteration 433, 9.92%    iteration 436, 9.91%
Global placement, HPWL                        314,765 um              326,012 um
Global placement, utilization                 45.1%                   49.4%
Placement, area and utilization               6,654 um2, 46.3%        6,648 um2, 50.6%
Placement, setup WNS and TNS at SS            -14.9 ps, -74.7 ps      -44.0 ps, -5,161.2 ps
Clock tree, area and utilization              6,914 um2, 48.1%        6,931 um2, 52.7%
Clock tree, setup WNS and TNS at SS           -2.9 ps, -12.1 ps       -10.6 ps, -142.9 ps
Global route, overflow                        0                       0
Global route, use of M2, M3, M5               41.9%, 59.4%, 27.5%     44.9%, 66.6%, 33.8%
Global route, wire length                     511,523 um              521,489 um
Global route, area and utilization            6,925 um2, 48.1%        6,944 um2, 52.8%
Global route, setup WNS and TNS at SS         -7.2 ps, -49.9 ps       -19.8 ps, -226.6 ps
Global route, hold WNS at SS and FF           +5.9 ps, +5.1 ps        +10.4 ps, +5.0 ps
Global route, hold buffers (at the SRAM)      1,006 (312)             1,161 (393)
============================================= ======================= =======================

Revision B is 52.8% at global route, and the check reads it against revision B's target of 54.5% and ceiling of 56%.
Revision A's own run projected 52.7% for revision B at the same stage (check ``revision-b``). Revision A's final
database of the earlier floorplan holds 7,156 um2 (b067656), which would fill revision B's core to 54.4%, under the
ceiling. That is an estimate only, since the ECO and the route were not run, and the repair of revision B's worse
setup may add more cells. Setup is the larger concern. The narrower core costs about 12 ps at global route, where
revision A's sign-off already misses by 21.2 ps (``signoff/pending``).

Top, earlier floorplan
----------------------

The release partition of the earlier set was taken to placement in the same way (65.34 x 194.94 um, strip 5.94 um, 914
pins matching). Revision B's release partition has no final database, so the top read views that ``views.tcl``
wrote from the release partition's placed database with placement-estimated parasitics. These views stand in for the
real ones only. They give the outline, the pins and the supply straps, and their timing and insertion delay are not
the routed partition's. The bank views are revision A's. The floorplan read::

    [INFO FLW-0078] die 286.524 x 194.940 um, 5.940 um given up on the east side
    [INFO FLW-0080] keep-out at (85.488, 48.000, 109.488, 72.000) um
    [INFO FLW-0075] 1546 pins from revision A, 355 of them moved west by 5.94 um with the east edge
    PASS rob: 1546 pins match (355 east, 621 south, 570 west)

Each of the 355 east ports stands at the height of its release partition pin, in both revisions. Global placement
behaved as revision A's did on this floorplan. It diverged and reverted to iteration 308 at 24.6% overflow, where
revision A's run of the same floorplan (main build, 17:19) ended at iteration 304 at 24.8%. That is the earlier
floorplan's known fault, which the current floorplan removed, and says nothing about revision B. After placement
the top's own area was 45,670 um2 against revision A's 46,805 um2, and setup at SS was +47.3 ps against +75.5 ps, which says little with stand-in views. ``check_floorplan.py
--revision B`` passed every check on the placed top, the keep-out at revision A's coordinates among them, with 0 cells
and 0 shapes in it, channels of at most 11.95 um and the east port buffer column at 2.160 um.

Pin checks
----------

``make check-pins`` with ``HANDOFF_ROOT`` pointing at the floorplan stage's pin tables of the earlier set passed at both
levels (914 and 1,546 pins). To see the floorplan stage fail, we moved ``egr_valid`` one M4 track up in a copy of
revision B's release floorplan. Its pin table then failed with status 1::

    pin        edge  item  revision A  revision B
    egr_valid  east  y     152.4600    152.5080
    FAIL rob_release: 1 pin difference


Revision B's release partition built to its final database (main build, 2026-12-25)
-------------------------------------------------------------------------------------

``make REVISION=B ROB_BUILD=build/B REVISION_A_BUILD=build final-rob_release views-rob_release``
ran from revision A's signed-off release partition (ECO of d33c95d), its netlist and its final
database, on the flow of 3168c05 to 863983a (the ECO stage read the ECO script of 863983a; its
later comment-only edit is not in this run). The floorplan's 914 pins matched revision A's
(355 east, 559 west), detailed route ended clean after seven iterations (21,427, 4,558, 3,745,
82, 7, 6, 6, 0), and the ECO's full reroute after four (22,075, 4,660, 3,718, 118, 0).

======================================= ==========================
Figure (flow's final report)            Revision B release partition
======================================= ==========================
Utilization, final database             54.8% (target 54.5%, at most 56%)
SLVT share                              19.5% of 47,121 cells
Setup at SS, global route               -46.0 ps
Setup at SS, route                      -97.8 ps
Setup at SS, final                      -40.9 ps (``u_lists.p1_domain_onehot_q[10]`` to
                                        ``u_lists.issue_slot[8]``)
Hold at FF, final                       -21.3 ps (a scan input, ``u_egress.egr_data[213]``
                                        to ``u_lists.u_link_buffer.entry_code_q[1][49]/SI``)
======================================= ==========================

The narrower partition misses setup inside the release loop by 40.9 ps after the ECO's
threshold-voltage and sizing passes (revision A: +0.3 ps), and the ECO's hold repair reached
+4.1 ps before its route and -21.4 ps after it. The ECO routes every signal net again, clock
nets among them, so the reroute can move the clock skew that the hold repair was made against;
that is the first thing to read on this database. Revision B's sign-off was not run, and its top
waits for revision A's.

Not run
-------

* Revision B's top, and the hand-off of either level, so ``make revision-b`` has not run to its end and
  ``make check-pins`` has not read a real hand-off of revision B.
* The top of the current floorplan, for which no revision A database existed.
* Sign-off of revision B. ``signoff validate`` reads ``signoff/rob_release_b.toml`` and ``signoff/rob_b.toml`` as
  valid, and ``--only lock,design`` passed at both. ``frozen`` fails until revision A's and revision B's final
  databases exist, and whether it accepts the scan chains that revision B stitches again by placement is not known
  until it runs.
* The ``levels`` check at revision B's top, which looks for a passing run of each hardened block, has not been run
  against revision B's release partition.
