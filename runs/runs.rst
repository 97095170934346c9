Manganite-ROB runs
==================

One row per flow run that decided something. Slack is setup at SS (0.63 V, 100 C) with 5% OCV, 27 ps of uncertainty
and the SRAM's typical-only view derated by 10%, with ideal clocks and placement parasitics, so every figure here is an
estimate until the clock tree and extraction exist. Hold, global-route overflow and DRC are not measured before the
clock tree and routing stages, which come next. Area is ``report_design_area`` (standard cells,
taps and macros) with the utilization over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Commit
     - Level, stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2), utilization
   * - First bank placement, chained mask nets
     - ``bank_mask_fanout.rst``
     - before 1b22e88
     - rob_bank, place
     - -8.6
     - n/a
     - n/r
     - n/r
     - n/r
     - first cut 86 x 94
   * - Buffer trees on wide nets
     - ``bank_mask_fanout.rst``
     - 1b22e88
     - rob_bank, place
     - +44.2
     - 0
     - n/r
     - n/r
     - n/r
     - 3,849, 53%
   * - First release RTL
     - ``release_placement_timing.rst``
     - b3d47ca
     - rob_release, place
     - -121.2
     - -131,266
     - n/r
     - n/r
     - n/r
     - 6,416, 50%
   * - First top placement
     - ``top_placement_scan_enable.rst``
     - 1b22e88
     - rob, place
     - -183.5
     - -707
     - n/r
     - n/r
     - n/r
     - cells 2,164
   * - scan_en timed against scan_clk
     - none
     - da180c2
     - rob_bank, place
     - +47.4
     - 0
     - n/r
     - n/r
     - n/r
     - 3,849, 53%
   * - Restructured release RTL
     - none
     - 7b8d38e
     - rob_release, place
     - -7.8
     - -304
     - n/r
     - n/r
     - n/r
     - 6,566, 51%
   * - Top with the new release views
     - none
     - 7b8d38e
     - rob, place
     - -68.2
     - -110
     - n/r
     - n/r
     - n/r
     - 46,275, 81% of die
   * - Port buffer column at the east edge
     - ``top_east_ports.rst``
     - cf2a5c0
     - rob, place
     - +55.6
     - 0
     - n/r
     - n/r
     - n/r
     - cells 12,737
   * - Buffered link looked up apart, release strip 71.28 um
     - ``floorplan_sizing.rst``
     - 306af2d
     - rob_release, place
     - -28.9
     - -167
     - n/r
     - n/r
     - n/r
     - 6,645, 49.9%
   * - Same run, top
     - none
     - 306af2d
     - rob, place
     - +70.2
     - 0
     - n/r
     - n/r
     - n/r
     - cells 12,706
   * - Bank clock tree, SRAM clock pins on their own buffers
     - ``bank_cts.rst``
     - 1af3d10
     - rob_bank, cts
     - +12.3
     - 0
     - -0.1 at FF
     - n/r
     - n/r
     - 1,434 hold buffers
   * - Bank global route, layer adjustments for the SRAM wall
     - ``bank_route.rst``
     - 1af3d10
     - rob_bank, global route
     - -110.9
     - -783
     - -36.1 at FF
     - 0
     - n/r
     - 2,261 hold buffers
   * - Bank, 12 um channels, tag SRAM 4 um east, route bounded at 30 iterations
     - ``bank_slot_route.rst``
     - 37b8175
     - rob_bank, detailed route
     - -36.3
     - -779
     - +1.1 at FF
     - 0
     - 14
     - 1,557 hold buffers
   * - Release partition, same flow
     - ``release_route.rst``
     - 37b8175
     - rob_release, detailed route
     - -59.8
     - -10,298
     - -1.9 at FF
     - 0
     - 0
     - 2,601 hold buffers
   * - Release partition to GDS, Vt-swap ECO
     - ``release_route.rst``
     - 37f0a88
     - rob_release, ECO
     - -53.8
     - -5,604
     - -0.1 at FF
     - 0
     - 0
     - 766 Vt swaps
   * - Top dry run on placed bank views
     - ``top_route.rst``
     - 37f0a88
     - rob, global route
     - n/r
     - n/r
     - n/r
     - 115,786
     - n/r
     - 3,587 hold buffers
   * - Bank, ECO with small margins, then sign-off
     - ``bank_route.rst``
     - 9ca58ab
     - rob_bank, ECO and sign-off
     - +5.1
     - 0
     - +2.4 at FF
     - 0
     - 14
     - 46 Vt swaps, 19 cells; sign-off slack passes
   * - Bank, global-route margins of 30 ps setup and 12 ps hold
     - ``bank_route.rst``
     - before 9ca58ab
     - rob_bank, global route
     - -51.4
     - -161
     - +9.3 at FF
     - 0
     - n/r
     - 762 more hold buffers; stopped, margins taken back
   * - Release partition, ECO with small margins, then sign-off
     - ``release_route.rst``
     - 9ca58ab
     - rob_release, ECO and sign-off
     - -27.5
     - -2,572
     - +1.8 at FF
     - 0
     - 0
     - 807 Vt swaps; sign-off reads -27.5 setup, -4.5 hold at SS
   * - Top dry runs, pins moved
     - ``top_route.rst``
     - 9ca58ab
     - rob, global route
     - n/r
     - n/r
     - n/r
     - 21,549 to 25,652
     - n/r
     - partition views from placement
   * - First routed top, overflowed global route kept, six route iterations, Vt-only ECO
     - ``top_route.rst``
     - 235ebc7
     - rob, sign-off
     - -264.7
     - n/r
     - -88.7 at FF
     - 27,937
     - 60,773
     - 177 Vt swaps; IR drop 5.4%
   * - Top, bank abstract with its M5 obstruction cut per routing cell, dry run
     - ``top_route.rst``
     - a739ff2
     - rob, global route
     - n/r
     - n/r
     - n/r
     - 2,337
     - n/r
     - database of 235ebc7; M6 resources 599,658 to 1,018,648
   * - Top, skid buffers of ports 0 and 1 fenced in the crossbar region
     - ``top_route.rst``
     - before a739ff2
     - rob, global route
     - n/r
     - n/r
     - n/r
     - 6,700
     - n/r
     - dropped; cells spilled into the east and read-return channels
   * - Top, cut abstract and moved engine port buffers, repair at global route
     - ``top_route.rst``
     - a739ff2
     - rob, global route
     - -243.9
     - -5,941
     - -52.8 at FF
     - 477
     - n/r
     - 1,215 buffers for slew, 21 for hold
   * - Top, detailed route of the same, six iterations
     - ``top_route.rst``
     - a739ff2
     - rob, detailed route
     - n/r
     - n/r
     - n/r
     - 477
     - 65,024
     - 24,314 of 36,979 listed in the west bank-row channel
   * - Top, plain bank-row channels and delay cells for hold, trial on the views of 9ca58ab
     - ``top_route.rst``
     - before ef705f3
     - rob, global route
     - -136.6
     - -559.3
     - -26.7 at FF
     - 239
     - n/r
     - hold cells 6,099 to 1,710
   * - Top, detailed route of the same, six iterations on 8 threads
     - ``top_route.rst``
     - before ef705f3
     - rob, detailed route
     - -144.8
     - -1,620
     - -27.3 at FF
     - 239
     - 11,149
     - 4,658 at the west channel's mouth, 4,439 in the read-return channel
   * - Release partition, SRAM write clock 20 ps late, repairing ECO
     - ``release_route.rst``
     - before ef705f3
     - rob_release, ECO
     - -21.3
     - n/r
     - +1.7 at FF
     - 0
     - 328
     - dropped: the ECO's 139 cells did not route
   * - Release partition, same, Vt-only ECO, whole sign-off run
     - ``release_route.rst``
     - ef705f3
     - rob_release, sign-off
     - -22.6
     - n/r
     - -4.4 at FF
     - 0
     - 0
     - 77 slew misses; SIGNOFF FAIL (electrical)
   * - Top, west port buffer column, insertion from the pins, rebalanced feeds
     - ``top_route.rst``
     - ef705f3
     - rob, global route
     - -33.2
     - -106.6
     - -11.8 at FF
     - 265
     - n/r
     - +6.9 ps setup before repair
   * - Top, detailed route of the same, twelve iterations on 14 threads, Vt-only ECO
     - ``top_route.rst``
     - ef705f3
     - rob, detailed route
     - -45.0
     - -69.3
     - -15.3 at FF
     - 265
     - 8,882
     - GDS stopped on a duplicate rob_bank macro
   * - Top of the same, GDS from the listed LEFs only, whole sign-off run
     - ``top_route.rst``
     - d5a0191 (database of ef705f3)
     - rob, sign-off
     - -59.3
     - -99.4
     - -7.7 at FF
     - n/a
     - 8,905 router, 780 deck markers
     - cells 2,766 um2; SIGNOFF FAIL on macros (fixed in d5a0191), IR 5.37% (tool row)
   * - Top, merge gates at their pins, crossbar edge spread, mouths at 60% of M2 to M4, west feeds moved
     - ``top_route.rst``
     - aa553fc
     - rob, global route
     - -4.1
     - n/r
     - -12.1 at FF
     - 1,058 first route, none after repair
     - n/r
     - 1,905 hold cells
   * - Top, detailed route of the same, twelve iterations on 14 threads, Vt-only ECO, whole sign-off run
     - ``top_route.rst``
     - aa553fc
     - rob, sign-off
     - -42.2
     - -80.6
     - -25.0 at SS, -14.1 at FF
     - n/a
     - 4,289 router (4,228 at the route stage), 646 deck markers
     - cells 2,823 um2; SIGNOFF OPEN
   * - Top, engine port 0 and 1 pins clear of the keep-out's height (experiment)
     - ``top_route.rst``
     - aa553fc plus a floorplan copy
     - rob, detailed route, 3 iterations
     - -6.5 at global route
     - n/r
     - -15.7 at FF at global route
     - 983 first route, none after repair
     - 12,396 after 3 iterations (13,320 without)
     - stopped after 3 iterations
   * - Release partition, repairing ECO with every signal net routed again (experiment)
     - ``release_route.rst``
     - ef705f3 database
     - rob_release, ECO
     - -25.0
     - -1,071.2
     - +2.0 at FF
     - n/a
     - 0
     - 123 cells added
   * - Bank, ECO reading parasitics ahead of the SDC, Vt swaps to +5 ps, whole sign-off run
     - ``bank_route.rst``
     - 0559e3c
     - rob_bank, sign-off
     - +5.1
     - 0
     - +2.4 at FF
     - n/a
     - 14 router (tag SRAM)
     - cells 2,083 um2; SIGNOFF OPEN (-1.3 ps and FAIL at 017aa71, before the 5 ps aim)
   * - Release partition, repairing ECO with every signal net routed again, whole sign-off run
     - ``release_route.rst``
     - 0559e3c
     - rob_release, sign-off
     - -23.7
     - -704.8
     - +1.1 at FF, +1.2 at SS
     - n/a
     - 0 (ECO route clean in 7 iterations)
     - cells 6,804 um2; 139 ECO cells, 1,013 Vt swaps; SIGNOFF OPEN (slack, one slew pin)
   * - Top, keep-out halo of 2.16 um, repair margins 20 ps setup and 15 ps hold (margins not kept)
     - ``top_route.rst``
     - 0559e3c partitions, halo of 4eb34b9
     - rob, global route
     - -177.5
     - -17,112.8
     - +5.8 at FF, -1.5 at SS
     - 571 first route, none after repair
     - n/r (route stopped)
     - 3,215 hold cells; delay chains on engine port 0's nets
   * - Top, same, margins 0 and 5 ps, engine port nets dont-touch in hold repair (experiment)
     - ``top_route.rst``
     - 4eb34b9 plus a script copy
     - rob, global route
     - -201.9
     - -2,664.5
     - -31.7 at FF, -36.9 at SS
     - 578 first route, none after repair
     - n/r
     - 2,144 hold cells; clock tree stage's delay cells on the port nets remain
   * - All levels from an empty build, ``make -j3 signoff``; top routed on the keep-out halo, whole sign-off run
     - ``top_route.rst``, ``signoff_checks.rst``
     - 1b701fb
     - rob, sign-off (partitions as at 0559e3c)
     - -37.5
     - -45.1
     - -12.7 at FF, -0.8 at SS
     - 620 first route, none after repair
     - 2,824 router violations, 419 deck markers, 76 shorts
     - 4 h 28 min for the whole target; 551 Vt swaps
   * - Top, clock gates split by their registers' location (experiment)
     - ``top_route.rst``
     - 9350715 on the placed top of 1b701fb
     - rob, global route
     - -22.5
     - -22.7
     - +2.2 at FF, -11.9 at SS
     - 548 first route, none after repair
     - n/r
     - 168 gate copies, 1,544 hold cells
   * - Top, clock gates split, detailed route on 10 threads (experiment)
     - ``top_route.rst``
     - 9350715 on the placed top of 1b701fb
     - rob, detailed route
     - -53.2
     - -303.7
     - -3.6 at FF, -31.3 at SS
     - 548 first route, none after repair
     - 3,142 after 12 iterations
     - 2,771 without the split on 14 threads
   * - Release partition, ECO sizing ahead of the full reroute (experiment)
     - ``release_route.rst``
     - 3f8898a on the route of 1b701fb
     - rob_release, ECO
     - -21.4
     - -288.9
     - +1.9 at FF, +1.8 at SS
     - n/a
     - 0
     - 9 cells resized, then the ECO's 139
   * - Bank, 0.2 um routing halo round the tag SRAM (experiment, not kept)
     - ``bank_route.rst``
     - 1b701fb plus obstructions
     - rob_bank, detailed route
     - n/r
     - n/r
     - n/r
     - n/a
     - 389 after 11 iterations (174 without), stopped
     - obstructions added after global route
   * - Release partition rebuilt with the ECO's sizing, whole sign-off run
     - ``release_route.rst``
     - a70c712 (release flow of 3f8898a)
     - rob_release, sign-off
     - -21.4
     - -315.1
     - +1.8
     - n/a
     - 0
     - 75 endpoints miss (132 before); 2 slew pins
   * - Top, clock gates split, global route without underflow, slot and corners closed, Vt ECO with gate and hold passes, whole sign-off run
     - ``top_route.rst``, ``signoff_checks.rst``
     - a70c712
     - rob, sign-off
     - -24.1
     - -84.0
     - -3.1 at FF, -1.3 at TT, +2.7 at SS
     - 1,164 first route, none after repair
     - 4,526 router violations, 695 deck markers, 140 shorts
     - port skew 61.4 ps; flat timing -33.0 ps; top and checks 3 h 37 min
   * - Top, repairing ECO (``eco.tcl``) on the split-gate route (experiment, stopped)
     - ``top_route.rst``
     - f20d203 on the route of the split experiment
     - rob, ECO
     - n/r
     - n/r
     - n/r
     - n/a
     - 41,938 after the first iteration (27,729 for the route itself)
     - 560 slew buffers, 215 resizes, 33 hold buffers
   * - Top global route variants on the clock tree of a70c712, one thread, detailed route on four, three iterations (experiment)
     - ``top_route.rst``
     - a70c712 with the stage's areas changed
     - rob, detailed route
     - n/r
     - n/r
     - n/r
     - 337 (none), 993 (stage of 1b701fb), 520 (mouths only)
     - 17,784, 15,169 and 14,654 after the third iteration
     - mouths alone in the flow from the landing commit
   * - Bank, obstructions over the tag SRAM's M4 strips from the clock tree stage (experiment, not kept)
     - ``bank_route.rst``
     - a70c712 with obstructions added
     - rob_bank, detailed route
     - n/r
     - n/r
     - n/r
     - none after repair
     - 13 (west strip too) and 35 (stopped) against 14
     - global and detailed route on four threads
   * - Top ECO with partition feeds slowed by Vt, on the route of a70c712 (experiment)
     - ``top_route.rst``
     - 6d3ea1c on the route of a70c712
     - rob, ECO
     - -21.5
     - -64.2
     - -3.1 at FF
     - n/a
     - 4,459 (no wire changed)
     - release feed 42 ps early to 0.2 ps with 3 swaps; in the flow
   * - Partitions' whole sign-off again for the free-slot check
     - ``gatesim_reset.rst``
     - 1ee5f84 (databases of a70c712)
     - rob_bank and rob_release, sign-off
     - +5.1 and -21.4
     - 0 and -315.1
     - +2.4 and +1.8
     - n/a
     - 14 and 0
     - gatesim and design pass; bank open on routing and LVS
   * - Top, mouths only, partition feeds slowed by Vt, whole sign-off
     - ``top_route.rst``, ``signoff_checks.rst``
     - 1ee5f84 (global route of 8ef4207, ECO of 6d3ea1c)
     - rob, sign-off
     - -27.8
     - -196.3
     - -13.5 at FF, -4.7 at TT, +0.6 at SS
     - 520 first route, none after repair
     - 4,105 router violations, 585 deck markers, 120 shorts
     - port skew 93.6 ps; flat timing -35.8 ps; IR 0.71%, gatesim passes
   * - Bank, tag SRAM clear of the M5 straps (x 43.20 um)
     - ``bank_route.rst``
     - 2e2dbc5
     - rob_bank, detailed route and ECO
     - +6.0
     - 0
     - +2.2 at FF
     - none
     - 0 after 23 iterations (14 before)
     - whole sign-off then failed electrical only: 8 pins up to 0.3525 ns on four nets repair_design skipped
   * - Bank, tag SRAM at x 40.512 um, west of the middle (experiment, not kept)
     - ``bank_route.rst``
     - 2e2dbc5 with the position set
     - rob_bank, detailed route
     - n/r
     - n/r
     - n/r
     - none
     - 618 after six iterations (228 for x 43.20 um), stopped
     - 7 threads
   * - Bank with the ECO's buffers for nets left over the slew limit, whole sign-off
     - ``bank_route.rst``
     - b067656
     - rob_bank, sign-off
     - +5.3
     - 0
     - +2.2
     - none
     - 0
     - **SIGNOFF PASS rob_bank**; worst slew 0.313 ns
   * - Release with the ECO's buffers for nets left over the slew limit, whole sign-off
     - ``release_route.rst``
     - b067656
     - rob_release, sign-off
     - -21.2
     - -274.2
     - +1.0
     - n/a
     - 0
     - SIGNOFF OPEN: slack (51 endpoints), electrical (1 pin, 0.330 ns)
   * - Top on the bank of 2e2dbc5, placement stopped at 25% overflow, global route with a 20% slew margin (stopped in detailed route)
     - ``top_route.rst``
     - ac1a765 (margin of 571c915, taken out at the landing commit)
     - rob, detailed route
     - -34.6 at global route
     - -113.1 at global route
     - -0.3 at SS, -1.0 at FF at global route
     - 820 first route (520 at 1ee5f84), none after repair
     - 38,762, 23,780, 25,097, 18,255 and 16,492 after five iterations (29,191 ... 7,538 at 1ee5f84), 13,912 after eight
     - 2,427 slew buffers at global route; stopped
   * - Top on the new floorplan (318.384 x 212.22 um), floorplan-stage partition abstracts, first global route only
     - ``top_route.rst``
     - 04ca63a to 15df3de (experiments)
     - rob, global route
     - -37.1 at the clock tree stage
     - -481.9 at the clock tree stage
     - -2.0 at SS, +1.0 at FF at the clock tree stage
     - global placement at 10% at iteration 368; first route 1,169 with the mouths' adjustments, 102 after 10 rounds and 0 after 30 with the split merge
     - n/r
     - 1,257 um2 of skid buffers and crossbar; run to the first route only
   * - Bank clock tree, chains as stitched at placement (reference for the re-stitch)
     - ``bank_cts_scan.rst``
     - a81bea8
     - rob_bank, cts
     - +5.2
     - 0
     - +1.7 at FF
     - n/r
     - n/r
     - 4,087, 56.3%; 1,523 hold buffers, 343 dummy loads
   * - Bank clock tree, chains stitched again by clock leaf, no dummy loads
     - ``bank_cts_scan.rst``
     - 68ddb86
     - rob_bank, cts
     - +9.6
     - 0
     - +3.3 at FF
     - n/r
     - n/r
     - 3,975, 54.8%; 576 hold buffers
   * - Release clock tree, chains as stitched at placement (reference for the re-stitch)
     - ``bank_cts_scan.rst``
     - a81bea8
     - rob_release, cts
     - -2.6
     - -2.6
     - +2.3 at FF
     - n/r
     - n/r
     - 7,119, 53.4%; 2,593 hold buffers, 811 dummy loads
   * - Release clock tree, chains stitched again by clock leaf, no dummy loads
     - ``bank_cts_scan.rst``
     - 68ddb86
     - rob_release, cts
     - -1.2
     - -5.4
     - +2.7 at FF
     - n/r
     - n/r
     - 6,913, 51.9%; 1,139 hold buffers
   * - Revision A's release partition of the current floorplan, as reference for revision B
     - ``revision_b.rst``
     - f6900d7
     - rob_release, global route
     - -7.2
     - -49.9
     - +5.1 at FF
     - 0
     - n/r
     - 6,925, 48.1%; 1,006 hold buffers
   * - Revision B's release partition, 64.746 um wide
     - ``revision_b.rst``
     - c6be6cb
     - rob_release, global route
     - -19.8
     - -226.6
     - +5.0 at FF
     - 0
     - n/r
     - 6,944, 52.8%; 1,161 hold buffers
   * - Bank on the new outline (81.216 x 100.17 um), tag SRAM at x 43.20 um, ECO's strap move, whole sign-off
     - ``bank_route.rst``
     - 7d4ef83
     - rob_bank, sign-off
     - +5.5
     - 0
     - +2.2 at FF
     - 0
     - 0 after the ECO (2 after 28 route iterations)
     - 3,974, 51.3%; **SIGNOFF PASS rob_bank**
   * - Release partition with the release loop of 894bb3b on the new outline, whole sign-off
     - ``release_route.rst``
     - 642f0ed
     - rob_release, sign-off
     - -7.4
     - -71.4
     - -0.02 at FF
     - 0
     - 0
     - 7,184, 49.9%; SIGNOFF OPEN: slack, electrical (5 pins)
   * - Top on the rebuilt bank, merge split after placement (experiment)
     - ``top_route.rst``
     - 0ff29f7
     - rob, detailed route
     - -11.0 at global route
     - -34.0 at global route
     - -5.6 at SS, -6.2 at FF at global route
     - 0 first route
     - 14,597, 6,995, 7,336, 4,196, 3,521, 3,339, 3,296, 3,286 (stopped)
     - n/r
   * - Top, merge split ahead of global placement (experiment)
     - ``top_route.rst``
     - 7947837
     - rob, detailed route
     - -25.1 at global route
     - -395.8 at global route
     - +4.9 at SS, +4.7 at FF at global route
     - 0 first route
     - 13,071, 5,685, 5,620, 2,563, 1,898, 1,727, 1,642 (stopped)
     - n/r
   * - Top, mouths kept free of cells (experiment)
     - ``top_route.rst``
     - 0a596b0
     - rob, detailed route
     - -14.1 at global route
     - -109.5 at global route
     - +4.0 at SS, +3.4 at FF at global route
     - 0 first route
     - 12,431, 4,619, 4,548, 1,666, 1,263, 1,194, 1,146, 928 after 8 (still routing at the landing)
     - n/r
   * - Release partition, the ECO's threshold-voltage pass on its own wires, whole sign-off
     - ``release_route.rst``
     - d33c95d
     - rob_release, sign-off
     - +0.3
     - 0
     - +1.1 at FF
     - 0
     - 0
     - 6,834, 50.0%; **SIGNOFF PASS rob_release**
   * - Top on the release partition of 642f0ed, from synthesis (stopped in detailed route)
     - ``top_route.rst``
     - 581b9bc
     - rob, detailed route
     - -12.9 at global route
     - -28.3 at global route
     - -1.4 at SS, -12.9 at FF at global route
     - 0 first route
     - 15,391, 5,173, 5,201, 2,290 ... 240, 240, 314, 226 after 19 (180 at the south banks' M5 pins from the tenth on; stopped)
     - n/r
   * - Top on the routing abstract with the bank's own M5 shapes at its pins, main build (stopped in detailed route)
     - ``top_route.rst``
     - feb1686
     - rob, detailed route
     - -6.1 at global route
     - n/r
     - +1.4 at SS, +0.1 at FF at global route
     - 0 first route
     - 14,076, 5,155, 4,507, 2,074 ... 160, 1,729, 453, 247, 176, 125, 102, then 101 for seven iterations (none at a bank pin after ten; 84 of 101 at the west mouth; stopped after 30)
     - n/r
   * - Top with the west mouth's cells spread, main build, whole sign-off
     - ``top_route.rst``
     - 343947c
     - rob, sign-off
     - +6.4
     - 0
     - -7.5 at FF (21 engine data inputs), -4.5 at SS
     - 0 first route
     - 13,268, 3,064, 2,657, 365, 91, 27, 27, 0 (8 iterations); sign-off routing passed, LVS 9 shorts at bank pins, DRC 2 markers (M5.S.2)
     - 67,567 die; SIGNOFF FAIL (netlist naming, parasitics, slew 393 pins, clock slew 19 pins, LVS, hold)
   * - Revision B's release partition, ECO with new estimates of split nets, from the first build's route
     - ``revision_b.rst``
     - fdffd65
     - rob_release, final
     - -47.9
     - -631.3
     - +0.5 at FF
     - n/r
     - 0 after the ECO
     - 7,208, 54.8%; 67 hold buffers in the ECO; SIGNOFF FAIL rob_release_b (slack, frozen, record)
   * - Top with the pin-net shapes in the bank abstract, clock buffers off the keep-out and the repairing ECO, whole sign-off
     - ``top_route.rst``
     - af899a5 (signed off at 9154f1c and 9e1964a)
     - rob, sign-off
     - +10.7
     - 0
     - +5.3 at SS, +6.1 at TT, +2.8 at FF
     - 0 first route
     - 12,706, 3,279, 3,118, 487 ... 1, 0 (22 iterations); ECO route 15,200 ... 6, 0; sign-off routing and LVS pass
     - 67,567 die; SIGNOFF FAIL: electrical (16 slew pins at SS), ir (banks' one-node loads, ``tool:``)
   * - Top ECO buffering nets over 75% of the slew limit (stopped)
     - ``top_route.rst``
     - 2d524a9
     - rob, ECO
     - n/r
     - n/r
     - +4.0 at FF on the ECO's estimate
     - n/r
     - ECO route 28,455, 4,059, 3,055, 1,898, 1,699, 1,616, 1,424, 1,228 (1,811 cells added; stopped)
     - n/r
   * - Top global route repairing slew to 80%, ECO at 90% (stopped)
     - ``top_route.rst``
     - 3987187
     - rob, ECO
     - +0.7 at global route
     - n/r
     - +4.3 at FF at global route
     - 0 first route
     - route 12,507 ... 0 (25 iterations); ECO route 18,117, 5,081, 4,699, 4,103 ... 3,984 after 8 (stopped)
     - n/r
   * - Top: second slew pass after the ECO's route (stopped)
     - ``top_route.rst``
     - d6fd2d9
     - rob, ECO
     - +14.9 after the ECO's route
     - n/r
     - +2.6 at FF after the ECO's route
     - 0 first route
     - route 0 after 8 iterations; ECO route 0; slew pass 108 buffers, its route 8,683 ... 437, 436 after 7 (stopped)
     - n/r
   * - Top without the slew pass, feeds matched both ways (SIGNOFF OPEN)
     - ``top_route.rst``
     - a829d96
     - rob, final
     - +15.0 (sign-off, SS)
     - 0.0
     - +2.8 at FF (sign-off)
     - 0 first route
     - 0 (routing, DRC and LVS pass)
     - die 67,567, SLVT 27.3%

n/r: not run at this stage. The bank's global route reaches zero overflow only with reduced layer adjustments, and
detailed route did not converge (12,816, 7,728 and 8,453 violations in its first three iterations, stopped), so the
routing check of design review finding R6 is not closed. The clock tree and global-route rows were run on the bank of
commit 9a589c1 before the release strip changed ``sizes.tcl``. With 12 um pin channels and the tag SRAM 4 um east
(37b8175) the bank's detailed route came to 14 violations, and the top's dry run overflowed in global route.
