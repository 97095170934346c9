Manganite-ROB design specification
==================================

Manganite-ROB is the header reorder and merge buffer of one packet-engine cluster. Four packet engines write header
fields for each packet in any order, the block keeps for each field the value from the latest engine stage, and it
releases each finished header in the order of its ordering domain. A packet holds one of 512 slots from dispatch until
its header leaves on the egress link. The block runs on one clock, ``core_clk``, at 1.1 GHz (909 ps) in ASAP7, and the
chip carries eight copies of it.

The ports, transfer rules, configuration registers and the outcomes where requests meet are given in Manganite-ROB
interface. Here we describe how the block meets those rules and how it is built and laid out. Findings of the design
review are marked R1 to R16 and S1 to S4, as in Manganite-ROB design review.

Levels
------

The block is four copies of one bank partition, one release partition and the top-level logic between them.

========= ================= =========================== ============ =============
Level     Module            Instances                   SRAMs        Planned cells
========= ================= =========================== ============ =============
top       ``rob``           1                           none         12,000
bank      ``rob_bank``      ``u_bank0`` to ``u_bank3``  7 each       19,000 each
release   ``rob_release``   ``u_release``               1            22,000
========= ================= =========================== ============ =============

All SRAMs are ``fakeregfile_128x64`` macros (8.36 by 33.6 um, one read and one write port, one write mask bit per data
bit, all signal pins on the west edge on M4). They are used only through the wrapper ``rob_sram_128x64``, with both
clock pins on ``core_clk``. Clock gates (ICGx1 with the test enable on ``scan_en``) are placed behind
``rob_clock_gate`` and the reset synchronizer behind ``rob_reset_sync``. The shared sizes live in ``rob_pkg``.
``QUEUE_DEPTH`` is 6, the depth from 2 to 6 that brings the bank nearest its planned size, and full rate needs at
least 4. ``EGRESS_DEPTH`` is 10.

Slot life
---------

A slot goes through the same four steps each time it is used.

1. The release partition offers a free slot on the token link.
2. The dispatcher returns a data record with the slot, its domain, the expected number of contributions and the packet
   handle. The release partition appends the slot to the tail of the domain's list and sends an initialization to the
   slot's bank. The initialization writes the whole row with zero codewords in all fields, the handle, and a tag word
   with all stage tags cleared. A field that no engine writes therefore comes out as zero.
3. Engine writes merge into the slot. Each accepted write counts as one contribution, whatever it keeps, and the write
   that brings the count to the expected value completes the slot. The bank then sends a completion event to the
   release partition.
4. Once the slot is complete and at the head of its domain, the release partition reads it, corrects it and sends it on
   egress. The slot is free again when its read data has arrived.

Slot ``s`` lives in bank ``s[1:0]`` at row ``s[8:2]``, so consecutive tokens spread over the four banks. A record with
``disp_expected`` of 0 is a configuration packet. It does not reach a bank and is answered by one egress beat from the
release partition.

Two parts of this sequence need care. An engine write may be presented in the cycle after its record, and it must
still merge after the initialization. We meet this by never letting a data record wait. A record accepted at edge d
reaches M1 of its bank at d+3, while an engine write accepted at d+1 or later reaches M1 at d+4 at the earliest, and
the M2 forward described below covers the case where the two are adjacent (R12). A configuration packet therefore waits
in its own answer register beside the data path, and dispatch back-pressure follows the rule in Manganite-ROB
interface, Dispatch (R1).

The other hazard is state left in the SRAMs. A half-merged tag word from before a reset, or a random one after
power-up, would otherwise complete a slot that nobody dispatched. Each bank keeps a live bit per slot in registers
(128 per bank). Reset clears it, the initialization sets it and the completing write clears it. A write to a slot that
is not live is dropped and reported on the event bus so that the release partition can count it (R2, R10).

Row and tag word
~~~~~~~~~~~~~~~~

A slot row is 384 bits over the six data SRAMs, with SRAM k holding bits 64k to 64k+63.

=================== ===============================================
Row bits            Contents
=================== ===============================================
22f to 22f+21       Field f (0 to 15) as a (22,16) SEC-DED codeword
352 to 383          Packet handle, not protected
=================== ===============================================

The row is full (16 times 22 plus 32 is 384), which is why the handle has no code and ``egr_err`` does not cover it.
The seventh SRAM holds the tag word.

=================== =========================================================================
Tag bits            Contents
=================== =========================================================================
0 to 47             Stage tag of each field (3 bits), 0 if never written, else stage plus one
48 to 49            Expected count
50 to 51            Received count
52 to 57            Domain
58 to 62            (15,10) SEC-DED check bits over bits 48 to 57
63                  Parity over bits 0 to 47
=================== =========================================================================

An upset in the counts or the domain would hang a domain for good, because its head would never complete. Those ten
bits are therefore corrected inline in M2, where they are off the mask path. An error in the stage tags is only
counted (R4).

Bank merge pipeline
-------------------

Writes arrive from the crossbar into the bank write queue. Its ``QUEUE_DEPTH`` entries are the partition's input
registers, and nothing sits between the port and the first register. The head of the queue passes through two stages.

======= ===== ===========================================================================================
Stage   Edge  Work
======= ===== ===========================================================================================
M1      3     The tag SRAM read address is registered. The sixteen fields are encoded, and an armed data
              injection is applied to its codeword.
M2      4     The tag word returns and its counts and domain are corrected. The keep mask is formed, the
              data SRAMs are written with it, and the tag SRAM is written with the new tags, count, code and
              parity. A completion or drop event is registered at the bank output.
======= ===== ===========================================================================================

Edges are counted from the acceptance of the engine write at the top (edge 0). In M2 field f is kept when mask bit f
is set and the write's stage plus one is greater than the field's tag. The data SRAMs see the kept fields' mask
expanded to 22 bits per field, which is 352 mask pins per bank. When the new received count equals the expected count,
M2 clears the live bit and sends the completion event with the row and domain. A write that finds the counts or the
domain uncorrectable is counted and dropped, and the slot stays live.

The tag SRAM is read by M1 and written by M2 on the same edge, so a write in M1 to the row that M2 is writing reads the
old word. M2 forwards its new tag word to the next operation when the rows match. One level is enough, because the
write before that has already landed. The project's SRAM model returns the inverted stored word on a same-row read and
write. A missing forward therefore fails in simulation instead of passing by chance.

An initialization arriving at the bank input register takes M1 in the following cycle, and the queue holds its head
for that cycle. In M2 it writes all seven SRAMs with a full mask, sets the live bit, and is forwarded exactly like a
write. Because each initialization costs one M2 cycle, the bank rate is measured with dispatch idle.

The tag read, compare and masked write form the bank's critical loop and must close in one cycle. The loop holds
about 240 ps of SRAM access (with a 10% derate, since the macro has only a typical view), the forward mux, the stage
compare, the mask fanout and 50 ps of SRAM setup. It is estimated at about 680 ps at SS in RVT cells, and the figure
stays an estimate as long as it rests on the typical-only SRAM model.

Write credits
~~~~~~~~~~~~~

The crossbar sends a write to a bank only when it holds a credit for that bank, and the bank returns a credit with
``wr_credit`` when an entry leaves its queue. A credit takes four cycles to go round: crossbar output register, queue
entry, dequeue with the credit registered at the bank output, and the counter at the top. One write per bank per cycle
therefore needs ``QUEUE_DEPTH`` of at least 4 and no extra register in the loop. Depths 2 and 3 give 0.5 and 0.75
writes per cycle. If the first synthesis calls for fewer entries, we shorten the loop rather than lose the rate (R7).

Read port
~~~~~~~~~

Release reads use the read ports of the six data SRAMs, which the merge does not use. The bank registers the request,
addresses the SRAMs on the next edge and registers the row at its output. The output is forced to zero on cycles with
no read so that the top can merge the four return buses with OR gates, and this only works while all four banks'
request and return paths hold the same number of registers (R8). A slot is read only after it completes and is
initialized again only after it is freed. A release read and a merge write therefore do not meet on one row.

Release loop
------------

The release partition keeps each domain's slots as a linked list in the order of their records. Its state is held as
follows.

================== ========================== ================================================================
State              Size                       Contents
================== ========================== ================================================================
head, next, tail   64 times 9 bits each       First slot, its successor and last slot of each domain's list
                                              (registers)
non-empty          64 bits                    The domain's list holds at least one slot
single, pair       64 bits each               The list holds one slot, or its next is its tail
``head_complete``  64 bits                    The domain's head slot has completed
in flight          64 bits                    The domain was picked in P0 and has not finished P1
complete           512 bits                   The slot's merge has completed, cleared when the slot is appended
free               512 bits                   Free-slot bitmap for the token link
link SRAM          128 rows of 4 lanes        Lane ``s[1:0]`` of row ``s[8:2]`` holds the successor of slot s
                                              as a (14,9) SEC-DED codeword in a 16-bit lane
================== ========================== ================================================================

A data record appends its slot. If the domain is not empty, the slot is written into the link lane of the old tail and
becomes the new tail, and if the domain held one slot, the new slot is also its next. Otherwise it becomes both head
and tail. Either way its complete bit is cleared, because the bit may be left over from the slot's previous packet
(R11). ``head_complete`` is set when a completion event names the domain's head, or when the head moves on to a slot
that is already marked complete.

Each domain keeps its head's successor in ``next``, so a pop never waits for the link SRAM to learn its new head. The
link that P0 reads is the successor of next, which becomes the new next. The loop has two stages and a lookup
register, shown at their edges in the cycle budget below.

======= ===== ===========================================================================================
Stage   Edge  Work
======= ===== ===========================================================================================
P0      7     A round-robin arbiter picks a domain whose head is complete, that is not in flight and not
              held for a link error, while an egress entry is free and CONTROL bit 0 is set. The bank read
              request for the head and the link read for next are registered, and an egress entry is
              reserved. The single and pair flags tell whether the pop leaves the domain empty, with one
              slot or with more, and this is registered with the pop.
P1      8     Next becomes the head, and ``head_complete`` is looked up from the complete bits and this
              cycle's completion events. The in-flight bit clears. If the domain keeps more than one slot,
              the link lane returns and goes into the lookup register as it is read, with a flag for a
              nonzero syndrome.
Lookup  9     The link is corrected and written to next, and the pair flag is set from a compare with the
              tail. In the cycle before, the arbiter has read the raw link from the lookup register.
======= ===== ===========================================================================================

A lone domain can be picked every other cycle, which gives one header per two cycles. Its new head is in ``head_q``
one edge after P0, and its new next is offered from the lookup register, so the domain can be picked again at the next
edge but one. With two or more ready domains the arbiter alternates between them and sends one header per cycle.

The link SRAM's read data arrives 240 ps after its clock at SS. It passes the lane and buffer pick into the lookup
register, and the syndrome check into the error flag, and goes nowhere else. The 512-to-1 lookup of the complete bits
starts from next, which P0 registered with the pop, so it does not wait for the SRAM. The lookup is an AND-OR over the
one-hot octal digits of the slot number. The round-robin mask is loaded on the issue edge from the group choice and
the choice inside the granted group, which the arbiter forms in parallel.

For example, take a domain with slots 4, 9 and 12 and all three complete. P0 pops 4, sends it to bank 0 and reads the
link lane of 9. One edge later the head is 9, ``head_complete`` is set from the complete bit of 9, and the lookup
register holds 12, the raw link. In that cycle the arbiter picks the domain again with head 9 and next 12, whose pair
flag it takes from the compare of 12 with the tail. On the same edge the lookup stage writes 12 into next.

Five cases meet inside the loop, and their results are given in the outcome table of Manganite-ROB interface. They are
handled by these bypasses and by no others.

* An append and a pop on one domain in one cycle both take effect. If the domain held one slot, the appended slot is
  the new head, which P1 takes from the record.
* When the popped slot is the tail and a record for the domain arrives in the P1 cycle, the appended slot becomes the
  head directly, without a link read.
* When the pop leaves one slot and a record for the domain arrives in the P1 cycle, the appended slot becomes next.
* A completion event that names the slot becoming head in P1 is included in the new ``head_complete``.
* A link read of a row that the link write buffer holds takes the buffered lanes.

A record for the domain in the P1 or the lookup cycle moves the tail that the pair compare uses, and the lookup
register takes it.

Link write buffer
~~~~~~~~~~~~~~~~~

Link writes are posted through a buffer of two entries, because a same-row read and write on one edge of the link SRAM
would lose the lanes that are not written (R9). A plain two-entry FIFO would overflow when P0 reads one row for several
cycles while records keep arriving, because the waiting write at its head blocks the writes behind it (S1). The buffer
is built as follows instead.

* Each entry holds a whole link row image with a lane mask.
* A link write to a row that is already buffered merges into that entry.
* Each cycle, one entry whose row P0 is not reading is written to the SRAM. An entry whose row is being read waits.
* A link read takes any lane that the buffer holds for its row.

Because entries merge by row, the two entries always hold different rows, and P0 reads only one row per cycle. With two
entries held, at least one can be written in each cycle, and at most one new link write arrives per cycle because at
most one record is accepted. Two entries are therefore always enough, and no record is ever stalled. An entry can wait
for many cycles if P0 keeps reading its row, which is harmless because reads take its lanes.

Link errors
~~~~~~~~~~~

The lookup register holds the link as it is read, so that the decoder stays off the SRAM's read data. The syndrome is
formed in P1, and a nonzero syndrome sets the link-error flag beside the lookup register. In the cycle that follows,
the arbiter would otherwise pick the domain with the raw next and read the link of the wrong slot (S2). The flag
therefore holds the domain out of P0 for that cycle, and on the next edge the lookup stage writes the corrected link
into next and counts the error. Because the flag is set only by a nonzero syndrome, the error-free rate is unchanged.
A corrected link costs the domain one cycle.

A link is checked, counted and corrected only when the pop leaves the domain more than one slot (S3). Only then is the
lane that P0 reads that of a slot with a successor. The lane of a tail has not been written during the slot's current
life. After power-up its syndrome is random, and checking it would count false errors and hold a domain that has just
emptied.

The link of a head is never read, because its successor goes into next from the record. That lane is still written,
and its codeword is decoded as it is written, so that a link injection is counted wherever it lands. Both checks can
count in the same cycle, so the link counters take up to two a cycle. A single-bit link error is corrected and
counted, and the order is kept. A double error is counted, and the list may break, as with any uncorrectable error.
Until the next reset the domain may then stall or send the stale header of another slot, and a slot may be freed
twice.

Egress
~~~~~~

The read data passes through sixteen (22,16) SEC-DED decoders into the egress queue. A bank read cannot be stalled, so
P0 picks a domain only while an egress entry is free for each read in flight. An entry reserved in P0 is back with the
arbiter seven cycles later, which means one header per cycle needs at least seven entries. ``EGRESS_DEPTH`` of 10
leaves room for configuration answers and short pauses of ``egr_ready``. The slot is freed in the bitmap when its read
data arrives.

The release partition also holds the configuration registers, the configuration answer register, the dispatch and token
interfaces, and the error injection logic. Data and tag injections are handed to a bank on ``inj_*``, and a link
injection is applied to the next link lane written.

Top logic
---------

Each engine port has a two-entry ingress skid buffer. The crossbar arbitrates round robin among the ports that target
one bank, sends at most one write to each bank per cycle, and keeps one credit counter per bank. A port whose write
loses holds it and lowers its ready when its buffer is full. Initializations, read requests and completion events pass
between the partitions through top wiring only. The four 384-bit read returns are merged by OR gates in the channel
beside the release partition. The top also holds the reset synchronizer, the reset pipeline and scan chains 20 to 23.

Cycle budget
------------

Edge 0 is the clock edge at which the top accepts the engine write that completes a domain's head slot. The path to the
egress transfer, without contention, is as follows.

===== ========= ==================================================================
Edge  Level     Register that captures
===== ========= ==================================================================
0     top       Engine ingress skid buffer
1     top       Crossbar output register
2     bank      Queue entry
3     bank      Tag SRAM read address (M1)
4     bank      Data and tag SRAM writes, completion event at the bank output (M2)
5     release   Event input register
6     release   ``head_complete``
7     release   Read request output register and link SRAM read address (P0)
8     bank      Read request input register
9     bank      Data SRAM read address
10    bank      Bank output register
11    release   Read return input register, after the top's OR
12    release   Egress output register, after decode
13    top port  Egress transfer
===== ========= ==================================================================

That is 13 cycles against the limit of 20. The seven spare cycles are kept for repeater registers on long top wires. A
repeater register must be added in equal numbers to both paths of any ordering rule above. For example, one on the
initialization wire to bank 0 needs one on bank 0's write path as well, which lengthens its credit loop to five cycles
and needs ``QUEUE_DEPTH`` of 5. One on a bank's read return needs one on the other three as well. Any repeater register
also changes the partition timing in Manganite-ROB interface, which fixes one cycle per boundary today.

Clocking
--------

``core_clk`` is the only functional clock, with a 909 ps period. In mode ``shift``, ``scan_clk`` is defined at 100 MHz
on the same port. The chip's clock controller selects the scan clock upstream of the block, so there is no clock mux
inside it. Stuck-at capture is also clocked by ``scan_clk``, with ``scan_en`` low, through the functional paths. Its
hold check is the functional hold check on the same tree, and its setup has 10 ns. No separate capture mode is timed
for that reason. There are no asynchronous clocks. The only asynchronous input is ``rst_n``, which goes to the reset
synchronizer alone.

Reset
-----

``rst_n`` is asynchronous and active low. It is synchronized once at the top by two flip-flops in ``rob_reset_sync`` and
then reaches all registers of all levels through the same number of pipeline stages, so all levels leave reset on the
same edge. The stage inside each partition is its ``rst_n`` input register. All registers use synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous one. What the ports do during and after reset, with its cycle
counts, is given in Manganite-ROB interface, Reset.

SRAM contents survive a reset and are not trusted. All slots are free after reset, and each is initialized when it is
next dispatched. The live bits keep old tag words from doing harm in the meantime.

A reset cancels every token and record issued before it (S4). The block cannot tell an engine write left over from
before the reset from a new one once its slot has been dispatched again, because writes carry no epoch. It drops such
a write only until the slot's next dispatch, and after that the write merges into the new packet. Engines must
therefore be reset or drained before the dispatcher returns the first record after a reset. This is a rule of the
interface, stated there, and the block adds no logic for it.

Scan
----

The flip-flops are swapped for scan flip-flops and stitched into chains by the project's scripts, because the
flow's scan insertion fails on ASAP7. The swap runs after the floorplan and the stitch after global placement. Once
the clock tree is built, each chain is stitched again with its flip-flops grouped by clock leaf, so that a link joins
flip-flops on one leaf wherever it can. A link between leaves needs hold buffers for the skew between them, and at the
bank those took 1,242 of 1,523 hold buffers before the second stitch and 247 of 576 after it (runs/bank_cts_scan.rst).

There are 24 chains: three in each bank, eight in the release partition and four in the top logic, numbered as in
Manganite-ROB interface. At the top, chains 0 to 19 pass straight through the partitions' scan pins. Chains are
allotted by register count and stitched by location to keep the wiring short. At each level the longest chain is at
most 10% longer than the shortest. No chain ends on the first stage of the reset synchronizer, because that flip-flop
captures the asynchronous ``rst_n`` and the tester would sample it with no stage behind it to settle.

The ASAP7 scan flip-flop (SDFH) has only an inverted output, and each link of a chain inverts. The stitch script writes
each chain's order and inversion parity, and the scan shift simulation predicts the output from that list.

Partition boundaries
--------------------

Every partition port is registered inside the partition, with at most one buffer between the port and the register.
The top adds no logic between partitions apart from the OR of the read returns, so a path between levels is always a
register, a top wire with its repeaters, and a register. Each partition is closed separately with 600 ps of external
delay on all inputs and outputs, measured from the mean clock arrival at the registers. Inputs have a minimum of
30 ps and outputs a minimum of 0.

The budget splits the 909 ps period of a boundary path as follows.

========================================= ============================================= ========
Part of a boundary path                   Derivation (ps)                               Budget
========================================= ============================================= ========
Launch register and buffer, source side   909 - 27 of uncertainty - 600                 282 ps
Buffer and setup, destination side        909 - 27 of uncertainty - 600                 282 ps
Top wire and repeaters                    909 - 27 - 282 - 282 - 30 of skew             288 ps
========================================= ============================================= ========

A register and one buffer need far less than 282 ps (about 120 ps at SS for clock-to-output and a buffer, about 60 ps
for a buffer and setup), and most of the cycle is left for the top wire. The longest boundary wires, between the
release partition and banks 0 and 2, run about 200 um. Note that the partition budgets on their own leave the wire only
261 ps (600 - 309 - 30), because each partition's check takes the 27 ps uncertainty separately. The wire is signed off
by the flat timing across the hierarchy, which counts the uncertainty once.

The 30 ps input minimum lets each partition repair hold against a short but nonzero outside path. Boundary hold is
signed off by the flat timing at FF with the skew as built, because the real shortest path depends on the skew between
the two partitions.

Targets
-------

The targets come from the Manganite-ROB block implementation specification, section Targets, with the partition
budgets and the IR-drop split added here. They stand in the sign-off limits of each level and none is relaxed.

=============================== ==========================================================================
Target                          Value
=============================== ==========================================================================
``core_clk``                    909 ps at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
``scan_clk``                    10 ns, mode ``shift`` only
Clock uncertainty               27 ps setup, 8 ps hold
Engine ports                    Inputs 400 ps, ``engP_ready`` 450 ps
Dispatch                        Inputs 450 ps, ``disp_ready`` 450 ps
Slot tokens                     Outputs 450 ps, ``tok_ready`` 450 ps
Egress                          Outputs 360 ps, ``egr_ready`` 400 ps
Top port minimum                0 ps, driver BUFx2_ASAP7_75t_R, load 5 fF
Scan ports, all ports in shift  40% of the clock period
Partition ports                 600 ps on inputs and outputs, minimum 30 ps on inputs and 0 on outputs
Boundary skew                   Registers on the two sides of a boundary within 30 ps
SLVT cells                      At most 35% of the cells at each level
Utilization, bank               53% of core area
Utilization, release            50% in revision A and at most about 51%, at most 56% in revision B
Plain channels at the top       At most 12 um wide
Routing layers                  Bank M1 to M5, release M1 to M6, top M1 to M7
Static IR drop                  3% per rail, 1.5% inside a partition and 1.5% at the top, 1.2 mW per SRAM
Latency                         At most 20 cycles from the write that completes a head slot to its egress
                                transfer, without contention
=============================== ==========================================================================

Utilization is standard cell area plus macro area over the core area, as OpenROAD's ``report_design_area`` gives it,
and not over the outline (R16).

Floorplan
---------

The die is a rectangle with a 3:2 aspect ratio, wider than tall. The banks sit in two columns of two, with the crossbar
region between the columns. The release partition runs along the east edge, 2.16 um in from it, next to the dispatch,
token and egress pins. The column between the partition and the edge holds the top's port buffers, which would
otherwise have to sit west of the 69 um wide partition. In the same way the west bank column stands 2.016 um in from the
west edge, and that column holds the buffers of engine ports 0 and 1, whose pins lie over the west banks. A 12 um
channel between the release partition and the east bank column holds the OR of the read returns.

Sizing
~~~~~~

The die's height comes from the banks and its width from the traffic that crosses the crossbar region. The first
resize took the crossbar region as whatever the banks and the release partition left over. With the bank at about
half of its first estimate the region came out 38 um wide, the keep-out took its west 24 um, and the nets that pass
the keep-out's height had 14 um east of it. The top's global placement then stopped at 24.5% overflow in every run,
and its detailed route never converged (runs/top_route.rst). The region is therefore sized by a cut-line budget,
and the die follows from it.

Cut-line budget. ``scripts/cut_budget.tcl`` counts, for each cut line, the top's nets that have pins on both sides
of the line within its extent, and the tracks that cross the line on each of the top's routing layers. A track is
left out where its wire would touch a supply strap, where it lies over a partition that owns the layer (M1 to M5
over a bank, M1 to M6 over the release partition) or in the keep-out. The global router's adjustments, 10% on M2
and 15% on M3, are then taken off. The cuts are the keep-out's height on each side of it within the crossbar
region, each channel mouth, the edges of both bank columns, M6 and M7 over each bank column, and the release
partition's west edge. A cut should be used at no more than about 60%. On the top's final database of the first
resize (1ee5f84) the worst cuts read as follows.

=============================================== ========= ====== ======= =====
Cut                                             Length    Nets   Tracks  Use
=============================================== ========= ====== ======= =====
Keep-out height, west of the keep-out           0.1 um    209    6       n/a
Keep-out height, east of the keep-out           14.2 um   840    798     105%
West channel mouth, channel alone               11.9 um   887    677     131%
West channel mouth, with M6 over the half banks 103.4 um  1,818  1,972   92%
West bank column's east edge                    194.9 um  2,035  3,192   64%
East bank column's east edge                    194.9 um  1,711  3,132   55%
M6 over the west bank column                    194.9 um  1,248  3,132   40%
M7 over the west bank column, south half        83.4 um   226    1,152   20%
=============================================== ========= ====== ======= =====

The crossbar region offers about 56 tracks per um across the keep-out's height (M3, M5 and M7 after straps and
adjustments). At 60% the 840 nets east of the keep-out need 25 um, and the 209 nets that went round it on the west
need 6 um. The region is therefore about 24 um wider than the keep-out and its two gaps at the least, and the
plan gives it 10 um west and 33 um east of the keep-out. The channel mouths do not depend on the region's width.
The banks' pins enter a 12 um channel that cannot carry them alone, so they leave it on M6 over the bank rows on
either side, and the bank column's edge as a whole is the cut that counts there. It stays near 60% because the
bank's pins and engine ports 0 and 1 both cross it.

Outline. Each partition's core holds its final area at its utilization target, 53% for the banks and 50% for the
release partition (R5). The bank's final area at b067656 is 4,101 um2, which gives a core of 7,738 um2, and the
release partition's is 7,156 um2, which gives 14,312 um2. With bank height ``h``, bank width ``a`` and release
width ``r`` in um, and 1.08 um between each core and its outline::

    H = 2h + 12
    W = 1.5 H
    a = 7738 / (h - 2.16) + 2.16
    r = 14312 / (H - 2.16) + 2.16

The west bank column starts 2.016 um in from the west edge and must stop 10 um short of the keep-out, whose west
edge is at ``W/3 - 12``. The east bank column ends one 12 um channel short of the release partition, which stands
2.16 um in from the east edge. The table gives the gaps beside the keep-out for a few bank heights.

====== =========== ====== ====== =============== =============== ============
h (um) Die (um)    a (um) r (um) West gap (um)   East gap (um)   Area (um2)
====== =========== ====== ====== =============== =============== ============
96     306 x 204   84.6   73.1   3.4             20.2            62,424
98     312 x 208   82.9   71.7   7.1             27.3            64,896
100    318 x 212   81.2   70.4   10.7            34.2            67,416
102    324 x 216   79.7   69.1   14.3            41.1            69,984
====== =========== ====== ====== =============== =============== ============

A bank height of 100 um is the smallest that meets both gaps, and the die stays under the 70,000 um2 goal. On the
track grid (``flow/scripts/sizes.tcl``) the regions are as follows.

=================================== ==================== ===========================
Region                              x (um)               y (um)
=================================== ==================== ===========================
Engine port buffer column           0 to 2.016           0 to 212.22
Bank 0 (R0), bank 2 (MX)            2.016 to 83.232      112.05 to 212.22, 0 to 100.17
Crossbar region, with the keep-out  83.232 to 152.496    0 to 212.22
Keep-out                            94.128 to 118.128    48 to 72
Bank 1 (R0), bank 3 (MX)            152.496 to 233.712   112.05 to 212.22, 0 to 100.17
Read return channel                 233.712 to 245.592   0 to 212.22
Release partition                   245.592 to 316.224   0 to 212.22
Port buffer column                  316.224 to 318.384   0 to 212.22
=================================== ==================== ===========================

The die is 318.384 by 212.22 um, 67,567 um2. The crossbar region is 69.3 um wide, 10.9 um of it west and 34.4 um
east of the keep-out. The release partition's width is a whole multiple of twelve sites (70.632 um), so that
revision B's strip of one twelfth stays on the site grid.

The keep-out for the cluster's thermal and process monitor is 24 by 24 um, centered at W/3 and 60 um up from the south
edge. It holds no cells, and no routing or power on any layer from M1 to M7. The crossbar region passes it on both
sides. The south ports' buses go north east of it, and the crossbar's 1,136 input wires and its four 282-bit bank
buses run at the height of the channel between the bank rows, north of it. The channels between the north and south
banks are plain channels 12 um wide. They have no rows, so they hold only the banks' pins and the wires between them
and the crossbar region. With the top's cells among those pins the top's detailed route did not converge
(runs/top_route.rst).

The top places no cell over a partition or in a plain channel. Their rows are removed and placement blockages cover
them, so that global placement converges to its normal 10% overflow. The crossbar's capture registers stand north
of the keep-out at the channel mouths, where their loads are. The skid buffers of ports 2 and 3 stand beside their
pins, south of the keep-out, and each port bit crosses the keep-out's height once on the skid buffer's output. With
those cells moved north of the keep-out, the first global route overflowed over the band they filled
(runs/top_route.rst). Top wires that pass over a bank can be repeated only in the crossbar region, the read-return
channel and the two port buffer columns, since the top places no cells inside a partition.

Bank arrangement
~~~~~~~~~~~~~~~~

Seven SRAMs do not fit in one row of an 86 um bank once their pin channels are wide enough to route. A pair of facing
SRAMs brings about 281 nets out of its shared pin channel on M3 and M5 only, since the macro blocks M1 to M4. A 6 um
channel offers 291 vertical tracks before straps and about 218 after the global router's adjustment, so the demand is
129% of the capacity (R6). A 10 um channel offers 486 tracks, about 364 after adjustment, which brings the demand to
77%. The pin channels are therefore at least 10 um wide. They are 12 um in the layout, which leaves rows of 10 um
after the macros' halos for the SRAM inputs' hold buffers.

Each bank therefore has two SRAM rows. Four data SRAMs stand along its outer edge as two facing pairs, and three macros
stand along its inner edge with the tag SRAM near the middle. This keeps the mask fanout within about 40 um. The logic
lies between the two rows. Every net between the write group and the east half of the bank passes the tag SRAM's
north-west corner, so the tag SRAM sits east of the middle. With the tag SRAM in the middle, detailed route did not
converge there. Nets along its long edges drop from M5 to M4 beside it, so neither edge may stand next to a pair of M5
straps: it takes the position on the track grid, 2.5 to 6.5 um east of the middle, whose edges lie farthest from the
straps, 5.7 um east of the middle and 1.3 um from a pair on either side, which leaves 13.4 um between its north-west
corner and the outer row's second macro. The bank is
built once, with its inner edge to the south in R0, and the south banks are placed MX so that all four inner edges face the channel between the north and south banks.

The bank's 769 pins are on its inner edge beside the inner row, the write group in the western part and the read group
in the eastern part. At one pin per two M5 tracks the 86 um edge offers about 895 places, and M3 adds more. The edge is
not the limit. The SRAMs' 50 ps hold at FF needs a hold buffer on most of their roughly 400 inputs per bank, and the
pin channels leave room for them (R15).

Pins
~~~~

============================== ========== ===========================================================
Interface                      Edge       Placement
============================== ========== ===========================================================
Engine ports 0 and 1           West       On M6, port 0 over bank 2 and port 1 over bank 0, each at
                                          least 10 um from the channel's height
Engine ports 2 and 3           South      Under the crossbar region, east of the keep-out
Dispatch, slot tokens, egress  East       Along the release partition, whose pins are at the same
                                          heights
``core_clk``                   South      Below the crossbar region
``rst_n`` and scan ports       South      Below the crossbar region, beside ``core_clk``
============================== ========== ===========================================================

Ports 0 and 1 bring 570 pins to the west edge, one pin per four M6 tracks, port 0 below the west channel and
port 1 above it, each 10 um clear of the channel's height. The banks' pins leave the west channel on M6 over the
bank rows next to it, so those tracks are kept for them. Each port pin's buffer stands in the port buffer column at
the pin's height, which takes about one buffer a row, and drives its wire east over the bank to the crossbar region.
Ports 2 and 3 bring the same 570 pins to the 28.4 um of south edge
between the clock, reset and scan pins east of the keep-out and bank 3. At one pin per two tracks M3 gives about 390
places there and M5 about 260 after its straps, so these pins are spread over both layers and use about 88% of them. The release partition has its bank interfaces on its west edge, facing the read return
channel.

Power grid
----------

Each level brings its supplies out on its top routing layer. In the banks, M1 and M2 follow the cell rails and vertical
M5 straps run over the whole bank, SRAMs included, where they connect to the macros' M4 supply pins. The bank's supply
pins are those M5 straps. The release partition adds M6 straps over its M5 straps and has its pins on M6. The top has
M1 and M2 rails and M5 and M6 straps in the crossbar region and channels, runs M6 straps over the banks to reach their
M5 straps, and covers the die with M7 straps. No layer of the grid enters the keep-out.

The 3% static drop per rail is split into 1.5% inside a partition and 1.5% at the top, because the drops of the two
levels add. Each SRAM is taken at 1.2 mW. A bank then carries 8.4 mW of SRAM load and the block 34.8 mW over its 29
macros.

Clock tree
----------

Each partition builds a clock tree, with the SRAM clock pins joined to the register tree, and without the dummy
loads that the tree builder would hang on light leaves, since skew does not need them. In the release partition
the link SRAM's write clock pin alone comes 20 ps after the registers' mean, since its write data arrive late and its
write port drives no output. From the ``core_clk`` pin the top builds one trunk to the five partition clock pins and
the top's registers. It drives each partition's pin early by that partition's measured insertion delay, so that the
registers on the two sides of any boundary are within 30 ps. The insertion delay is measured from the partition's clock
pin, with no driving cell on it, in the session that writes the partition's slow view, and is updated whenever a
partition is rebuilt. The top's clusters are kept within 20 um. The top's tree comes out slower on its routed wires than
on the clock tree stage's estimate, so the global route stage balances each partition pin again on the routed estimate.

Revision B
----------

After revision A signs off, the block gives up a strip along its whole east edge, one twelfth of the release
partition's width, taken from that partition. The release partition is 70.632 um wide, so the strip is 5.886 um (109
sites), the partition becomes 64.746 um wide and the die 312.498 by 212.22 um (66,318 um2). The RTL, the synthesized
netlists of every level and the four bank databases are frozen. The release partition and the top are placed and
routed again, and nothing is synthesized again.

=================================== ==================== ===========================
Region in revision B                x (um)               y (um)
=================================== ==================== ===========================
Banks, crossbar region, keep-out    as in revision A     as in revision A
Read return channel                 233.712 to 245.592   0 to 212.22
Release partition                   245.592 to 310.338   0 to 212.22
Port buffer column                  310.338 to 312.498   0 to 212.22
=================================== ==================== ===========================

The same cells go into a smaller core, and the release utilization grows by the ratio of the core widths. With a core
width c and an outline width w, revision B's utilization is revision A's times c / (c - w/12). With the release
partition's margin of 1.08 um on each side, c is 68.472 um and c - w/12 is 62.586 um, a ratio of 1.094. Revision A's
50% then becomes 54.7%, and the 56% limit caps revision A's release at 51.2%, so we hold it to about 51% at most
(R16).

Revision B's floorplans are built from revision A's final databases rather than from the sizes in
``flow/scripts/sizes.tcl``, which derive the keep-out and the south pin region from the die width. The release
partition takes its height, its width less the strip and every signal pin from revision A's release database. The top
takes its die less the strip, the partitions' origins and orientations, the keep-out's box and every signal pin from
revision A's top database, and it reads revision A's routing copy of the bank abstract, which still fits because the
banks and the die's origin stay where they were. Pins are copied shape for shape. West and south pins keep their
coordinates exactly. Pins on the east edge move west by the strip, so they keep their order, their height and their
offset from the new edge. The top's east ports therefore still face the release partition's pins, which moved by the
same amount. The keep-out stays at revision A's coordinates (94.128 to 118.128 um by 48 to 72 um).

Revision B is judged against revision A's final netlist register by register, so nothing may be retimed or renamed
between the revisions. Placement and routing repair in revision B may resize and buffer, but must not clone, merge or
rename a register. Sign-off's ``frozen`` check does this with revision A's final database as its start, keeping the
logic and the pin order, and its ``equiv`` check compares revision B's final netlist with revision A's synthesized
one. The floorplan stage and the hand-off both compare revision B's pins with revision A's through
``scripts/check_pins.py``.

Verification
------------

This specification, a transaction-level reference model and the two ordering models come before the RTL. The
self-checking top-level testbench is written from this document and Manganite-ROB interface, independently of the
RTL, and compares each egress beat with the reference model. It runs on the RTL and on the netlists.

Ordering models
~~~~~~~~~~~~~~~

Per-domain order is the block's main job. The ordering protocol is therefore checked in Murphi before the release
loop's RTL settles. ``model/slot_life.m`` covers the slot life with its messages at two domains, two slots per bank and
two engine ports, including configuration packets under egress back-pressure, resets in mid-traffic and slot reuse.
``model/release_loop.m`` covers the release loop cycle by cycle with all its tables, the link write buffer, the replay
and only the bypasses listed above. Both check ownership, data, order and deadlock. They are run by ``make model``
outside CI, and each counterexample becomes a testbench case.

Testbench runs
~~~~~~~~~~~~~~

======================= ==========================================================================================
Run                     Stimulus and check
======================= ==========================================================================================
``test=workload``       Sustained traffic on all four ports, many domains and all banks, with a backlog of complete
                        headers released in consecutive cycles. Gives the activity for power.
``test=lone_domain``    One domain only, headers held back by CONTROL and then released with egress ready
``test=latency``        A single packet with no contention, from the completing write to egress
``test=bank_rate``      One port per bank streaming writes with dispatch idle, at the built ``QUEUE_DEPTH``
``test=merge``          Partial masks after reset and on a reused slot (R3), writes in the first allowed cycle
                        (R12), equal stages from two ports (R13), all stage orders and back-to-back writes
``test=inject``         Every injection target with single and double flips, every decoder and error counter, and
                        a corrected link that names a slot released earlier (S2)
``test=config``         Every register and an unknown address, configuration packets with egress held low ahead of
                        a data record whose write comes in the first allowed cycle (R1), drops in every bank (R10)
``test=collisions``     All four ports on one bank, and DROPPED up to saturation
``test=reset``          Reset in mid-traffic with half-merged slots (R2), a transfer on every port in the first
                        cycle after reset, stale link lanes (S3) and writes left over from before the reset (S4)
``test=ordering``       Pops of one link row against records for other domains (S1), pops across the four banks in
                        consecutive cycles (R8), a head and a tail in one link row (R9), appends and pops meeting on
                        one domain, and a slot released and dispatched again (R11)
``test=random``         Seeded random mix of all of the above, run with seeds 1 and 2
======================= ==========================================================================================

The testbench prints four ``FIGURE`` lines, each from one run only. Their limits are the throughput rules in
Manganite-ROB interface, Egress, and the latency target above.

================================== ====================
Figure                             Run
================================== ====================
``multi_domain_headers_per_cycle`` ``test=workload``
``lone_domain_headers_per_cycle``  ``test=lone_domain``
``bank_writes_per_cycle``          ``test=bank_rate``
``head_latency_cycles``            ``test=latency``
================================== ====================

Bank testbench
~~~~~~~~~~~~~~

Some faults of a bank cannot show at the top's outputs. The release partition loads ``rd_data`` only on the cycle that
returns its own read, so a bank that returns a row which no read asked for changes no output of the top. A bank whose
read request register is set by reset does this on the cycle after reset. ``tb/rob_bank_tb.sv`` therefore drives one
``rob_bank`` at its own ports and follows its queue, M1, M2 and read port edge by edge, at the edges given in
Manganite-ROB interface. Its one run, ``test=read_return``, sends initializations, writes with random masks, stages and
expected counts, drops, back-to-back merges on one row and reads, with two resets in mid-traffic while ``rd_row`` is
held on a stored row. On every cycle it checks that ``rd_data`` is zero unless a read returns, and that a returned row
holds the handle and decodes field by field to the data the merge rule kept. It also checks the completion and drop
events and ``wr_credit``. The bank's sign-off counts it for coverage and mutants on the RTL, and its ``faults`` check
runs it on a copy of the bank whose read request register is set by reset, where it must fail. Sign-off's gate-level
simulation runs the top's testbench only.

Sign-off
~~~~~~~~

The ``signoff`` command checks the testbench on RTL and netlists, mutants from the first landing whose testbench
passes, and coverage from RTL freeze. A surviving mutant is answered with a better test. Alongside it, the project's
scripts run a scan shift simulation through all chains, a short four-state simulation in Icarus in which no control
output is unknown after reset, flat timing across the hierarchy, and the targets above that the command does not
measure. Figures that rest on the typical-only SRAM model are marked as estimates wherever they are reported.
