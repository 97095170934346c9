Manganite-ROB design review
===========================

The plan was reviewed against the requirements before any design work started. Every finding was shown with a
concrete failing case, and the plan was fixed before the RTL was written. R1 to R16 come from the review of the plan.
S1 to S4 come from the second review of the plan, which worked through the release loop and the reset rules in the
same way. The fixes are part of Manganite-ROB design specification, and the outcomes seen at the ports are stated in
Manganite-ROB interface. T1 to T5 come from a review of the first full pass to GDS, read from the run records, the layout pictures and the pending list, with no flow run for it. V1 to V9 come from a review of the new floorplan, its sizing and its first global placement, made before its first full run. A later change to the architecture is reviewed the same way and added here.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With egress held low, a configuration packet waits in the dispatch skid buffer with the record for slot s behind
       it. The write for s, sent in the first allowed cycle, reaches M2 before the initialization and is dropped, and
       s never completes.
     - Serious
     - Configuration packets wait in their own answer register beside the data path, and a data record reaches its
       bank at a fixed latency without waiting.
     - ``test=config``, ``model/slot_life.m``
   * - R2
     - A reset in mid-traffic leaves slot 5 half merged. Its second write, in the first cycle after reset, completes
       the stale tag word and the slot is released early on its next use. Power-up contents do the same.
     - Serious
     - A live bit per slot in registers, cleared by reset, set by the initialization and cleared by the completing
       write. A write to a slot that is not live is dropped and counted.
     - ``test=reset``, ``model/slot_life.m``
   * - R3
     - A packet with expected count 1 gets one write with mask 0x00FF. Fields 8 to 15 decode power-up contents and the
       header carries ``egr_err[1]``, and on a reused slot they carry the previous packet's fields.
     - Serious
     - The initialization writes the whole row with a full mask, zero codewords and the handle.
     - ``test=merge``
   * - R4
     - An upset turns the received count of a slot expecting 2 from 1 into 3. The next write wraps it to 0, the slot
       never completes, and its domain holds slots until all 512 are taken. A flipped link bit breaks a list the same
       way.
     - Serious
     - A (15,10) SEC-DED code over the counts and domain, corrected in M2, and parity over the stage tags. A (14,9)
       SEC-DED code in each link lane, with the pop replayed on a correction.
     - ``test=inject``
   * - R5
     - In a 28.5 um strip at 50% the release partition has 2,569 um2 for cells, and its flip-flops alone take about
       2,040 um2 as scan flip-flops.
     - Serious
     - The partition is sized from its own estimate (about 7,600 um2, 38 um wide), and the crossbar region gives up
       10 um.
     - First synthesis and floorplan sizing, ``scripts/check_floorplan.py``
   * - R6
     - Two facing SRAMs bring about 281 nets out of a 6 um pin channel on M3 and M5, which offers about 218 tracks
       after the global router's adjustment (129% demand).
     - Serious
     - Two SRAM rows in each bank, with pin channels at least 10 um wide (12 um after the first routes).
     - Bank global route, SRAM channel track report: 48 to 73% of the M3 and M5 tracks at the channel mouths, and
       a clean detailed route at 2e2dbc5 (``runs/bank_slot_route.rst``, ``runs/bank_route.rst``)
   * - R7
     - A credit taken at edge 1 carries the next write at edge 5. The loop is four cycles, not three, and depths 2 and
       3 give 0.5 and 0.75 writes per cycle.
     - Minor
     - Full rate needs ``QUEUE_DEPTH`` of at least 4 and no register in the loop. The bank rate is measured with
       dispatch idle.
     - ``test=bank_rate``
   * - R8
     - With one repeater register on bank 0's return only, reads of bank 0 at edge t and of bank 1 at t+1 arrive
       together and the OR corrupts both headers.
     - Minor
     - Every bank's read request and return path has the same number of registers.
     - ``test=ordering``, ``test=workload``, the bank testbench's ``test=read_return``
   * - R9
     - Domain A's head is slot 8 while domain B appends after slot 9. P0 reads row 2 on the edge that the append
       writes it, and lane 0's link is lost.
     - Medium
     - Link writes are posted through a two-entry buffer that waits while P0 reads the same row, and link reads take
       the buffered lanes.
     - ``model/release_loop.m``, ``test=ordering``
   * - R10
     - A write dropped in a bank has no path to the drop counter.
     - Minor
     - A drop flag on the bank's completion event bus.
     - ``test=config``, ``test=collisions``
   * - R11
     - A slot released, freed and dispatched again as its domain's only slot is released before any write, because
       its complete bit was still set.
     - Minor
     - The complete bit is cleared at append.
     - ``test=ordering``
   * - R12
     - An initialization sent straight to M2 collides with the operation coming from M1, and a write in the first
       allowed cycle has no defined order against it.
     - Minor
     - The initialization takes M1 in the cycle after it arrives, and M2 forwards its tag word like a write's.
     - ``test=merge``
   * - R13
     - Two writes of the same stage to one field, and the exact token order, had no stated outcome.
     - Minor
     - The order is free for equal stages. Manganite-ROB interface gives the token rule.
     - ``test=merge`` (either winner), every run (token rule)
   * - R14
     - Four chains in every level cannot be balanced within 10%, because the levels' register counts differ widely.
     - Minor
     - Chains are allotted by register count: three in each bank, eight in the release partition and four at the
       top.
     - Chain lengths from ``flow/scripts/scan_stitch.tcl`` at each level, ``make scan-shift-final``
   * - R15
     - The SRAM's hold at FF is a flat 50 ps plus 8 ps of uncertainty, against about 40 ps of clock-to-output from a
       flip-flop.
     - Minor
     - About 400 hold buffers per bank are budgeted, and the SRAM channels leave room for them.
     - Fast-corner hold after the clock tree, bank level: +3.0 ps, and the bank signs off on hold at +2.4 ps
       (``runs/bank_slot_route.rst``, ``runs/bank_route.rst``)
   * - R16
     - Utilization taken over the outline reads low, so a release partition that meets 50% that way passes 56% once
       revision B takes its strip.
     - Minor
     - Utilization is taken over each partition's core area, and revision A's release stays at or below about 51%.
     - First synthesis and floorplan sizing, ``scripts/check_floorplan.py`` on both revisions, ``make layout-check``
   * - S1
     - Domains A to D each hold one complete slot in link row 0 and E and F are not empty elsewhere. P0 pops slots 0
       to 3 in four consecutive cycles while records for D, E and F arrive. D's link write waits on row 0 at the head
       of the FIFO, and the third write finds no entry.
     - Serious
     - Each entry holds a whole row image with a lane mask, writes to a buffered row merge, and each cycle one entry
       whose row P0 is not reading is written. Two entries then always suffice at one record per cycle, and no record
       stalls.
     - ``model/release_loop.m``, ``test=ordering``
   * - S2
     - After a link upset P1 loads the raw link into the head, and P0 can pick the domain again before the replay and
       read and free the wrong slot.
     - Serious
     - A nonzero syndrome sets a registered replay-pending flag that keeps the domain out of P0 until the replay has
       corrected head and ``head_complete``. The error-free rate is unchanged.
     - ``model/release_loop.m``, ``test=inject``
   * - S3
     - Popping a domain's last slot checks a link lane that was never written. Its random syndrome counts a false
       error, and the replay can overwrite a head that an append has just set.
     - Serious
     - A link is checked and replayed only when the popped slot had a successor.
     - ``model/release_loop.m``, ``test=reset``
   * - S4
     - A write left over from before a reset merges into its slot once the slot is dispatched again, as part of the
       new packet.
     - Medium
     - None in the block, because a write carries no epoch to tell old from new. It is an interface rule: a reset
       cancels every token and record issued before it, engines must be reset with the block or drained until
       DROPPED has counted their writes, and the block drops an old write only until its slot is dispatched again.
       The slot-life model found that a write still waiting in a skid buffer or bank queue counts as not drained.
     - ``test=reset``, ``model/slot_life.m``
   * - T1
     - The first resize left the crossbar region 38 um wide. The keep-out took its west 24 um, 840 nets crossed its
       height through the 14 um east of it (105% of the tracks there), and 209 more went round its west side, where
       the gap was 0.1 um. Global placement stopped at 24.5% overflow in every run, and twelve detailed-route
       iterations left 4,105 violations, most at the keep-out's north corners.
     - Serious
     - The crossbar region is sized by a cut-line budget (``scripts/cut_budget.tcl``), and the die follows from it.
       The top places no cell over a partition or in a plain channel. The crossbar's capture registers stand north
       of the keep-out at the channel mouths. The skid buffers of ports 2 and 3 stay beside their pins, since moving
       them north congested the band over the keep-out (V2), and the placer's group regions diverge.
     - Global placement at 10% overflow without a fall-back, a first global route without overflow, a detailed route
       to zero violations, sign-off ``routing``, ``drc`` and ``lvs`` at the top
   * - T2
     - Both partitions miss their utilization on the final database: the bank reads 56.5% against 53% and the
       release partition 53.7% against 50% (58.8% over revision B's core). The bank gains 3.5 points after placement,
       mostly 1,434 hold buffers, 1,145 of them on scan inputs between flip-flops on different clock leaves, and 346
       dummy clock loads.
     - Serious
     - The chains are stitched again after the clock tree so that neighbours share a leaf, the tree is built without
       dummy loads, and each core is sized from its final area at its target.
     - ``scripts/check_final.py --steps layout`` on the final databases of both revisions
   * - T3
     - The release partition misses setup by 21.2 ps at 51 endpoints, from the link SRAM's read data into the lookup
       register, with every cell on the path SLVT and no room to move the read clock.
     - Serious
     - An RTL change to the lookup, with the sign-off report as its reason, made before revision A signs off.
     - Sign-off ``slack`` at the release partition, the bench, mutants and coverage, ``model/release_loop.m``
   * - T4
     - The top's registers sit at about 457 ps at SS, port-register skew reaches 93.6 ps, flat timing misses setup by
       35.8 ps, and the reset pipeline's boundary into bank 0 misses by 90 ps in the clock report.
     - Serious
     - Shallower partition trees, one balanced trunk to the partition pins with the feeds balanced again on the
       routed tree, and the reset pipeline timed and placed as data.
     - Sign-off ``clocks`` and ``slack`` at the top, ``make flat-timing``, the clock report
   * - T5
     - 1,422 pins over the slew limit at SS, on 57 to 75 um top nets that one flip-flop or inverter drives over a
       partition, where no cell can stand.
     - Serious
     - Repeater sites where the long nets cross, drivers sized for the wire, and repair on a route without overflow.
     - Sign-off ``electrical`` at the top at SS, TT and FF
   * - V1
     - On the new floorplan's first global placement the west channel's mouth carries 1,209 nets on its own 688
       tracks (176%) and 91% with M6 over the half banks beside it, and the east channel's west mouth 1,119 (163%).
       The crossbar region's width does not change these cuts. The first global route, still with the mouths' region
       adjustments, overflowed 1,169 times, 522 of the reported cells at the west mouth, and 581 times without them.
     - Serious
     - The read return's merge is split so that one word instead of two from the west banks crosses the east side,
       engine ports 0 and 1 keep their M6 wires 10 um clear of the channel's height, and the first route gets 30
       rounds to remove overflow instead of 10. It then has none, with no region adjustment.
     - ``scripts/cut_budget.tcl`` on the placed top, ``scripts/check_groute.py`` on the first global route
   * - V2
     - A blockage over the crossbar region from 8.1 um up to the keep-out's north halo would leave a rowless area
       34.5 um wide, wider than a plain channel, with no room for repeaters on 66 um of port wire, and the skid buffer
       cells moved into a 12 um band over it would fill that band beyond 100%.
     - Serious
     - No such blockage, and no move. The rows south of the keep-out stay for port buffers and repeaters. Moving the
       skid buffer cells that global placement leaves south of the keep-out into a 24 um band north of it took the
       first global route from 102 to 1,179 overflows, 654 of the reported ones vertical over that band, so they
       stay where the placer puts them, and each port bit crosses the keep-out's height once either way.
     - The placement report's density and displacement, ``scripts/check_floorplan.py``
   * - V3
     - Top nets of 81 um cross each bank column with no repeater site: about 768 read-return nets from the west
       banks, about 150 request, initialization and injection nets, and the 570 wires of engine ports 0 and 1.
     - Serious
     - The merge split halves the read-return wires that cross the east banks. The rest stays open until sign-off
       ``electrical`` shows which nets fail at the top, and a repeater island in a channel would change the plain
       channel rule.
     - Sign-off ``electrical`` at SS, TT and FF
   * - V4
     - The top's tree waits for the slowest partition: the release partition's pin comes at 197.6 ps and its
       registers about 233 ps later, so six root delay buffers took the top's registers from 323 to 430 ps at SS. The
       west banks' feeds were legalized 38 um from their pins.
     - Serious
     - Shallower partition trees, and feeds kept at their pins (``global_route_top.tcl`` moves the west feeds).
     - Sign-off ``clocks`` and ``slack`` at the top, the clock report
   * - V5
     - Revision B's strip of one twelfth of 70.416 um is 5.868 um, off the site grid, and ``sizes.tcl`` derives the
       keep-out and the south pins from the die's width, so both would move in revision B.
     - Moderate
     - The release partition is a whole multiple of twelve sites wide (70.632 um). Revision B takes revision A's
       keep-out and west and south pins from revision A's database.
     - The pin comparison of revision B against revision A, ``scripts/check_floorplan.py --revision B``
   * - V6
     - The cut-line budget left out nets whose pins lie north and south of the keep-out within its own width (92 on
       the new placement) and counted the release partition's own tracks at its west edge.
     - Moderate
     - A cut across the whole region at the keep-out's height, and the release edge's cut moved 1 um west of it.
     - ``scripts/cut_budget.tcl``
   * - V7
     - The bank's new outline (81.216 by 100.17 um) voids its sign-off pass, and the tag SRAM's edges stand 1.05 um
       from the M5 straps against 1.32 um before.
     - Minor
     - The bank is rebuilt and signed off again.
     - Sign-off at ``rob_bank``
   * - V8
     - Each core's margin is thin: the bank is sized to 52.9% against a ceiling of 54%, and the clock tree and
       release lookup changes will move both areas.
     - Minor
     - The cores are sized again from the final areas once those changes land.
     - ``scripts/check_final.py --steps layout``
   * - V9
     - The specification gave the south ports 33.5 um of edge where they get 28.4 um, and the keep-out has four open
       sides now.
     - Minor
     - Text corrected.
     - Reading of the specification

Found sound
-----------

The review recomputed these parts of the plan and found them sound: the storage (384-bit rows, 58 tag bits before the
codes), one level of tag forwarding for back-to-back writes, the release rates from one and from two ready domains, the
13-cycle latency, and the egress depth of 10 against the seven-cycle reservation loop. It estimated the bank merge loop
at about 680 ps of 909 at SS in RVT and the release P1 at about 0.73 ns with SLVT on the 512-to-1 lookup. Both are
estimates because they rest on the typical-only SRAM model. The keep-out, the outline and the revision B arithmetic also
hold.
