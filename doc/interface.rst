Manganite-ROB interface
=======================

This document gives everything that can be seen at the ports of ``rob`` and of its two partitions: the ports, the
transfer rules, the configuration registers, and the outcome wherever two requests meet on one slot, field, domain or
link row. The testbench and the reference model are written from it. Cycle numbers count rising edges of
``core_clk``. A transfer on a valid/ready link happens at an edge where both are high before the edge. A valid that is
high stays high, with its payload unchanged, until the transfer.

Top-level ports
---------------

============================ ===== ======= ===========================================================
Port                         Dir   Width   Meaning
============================ ===== ======= ===========================================================
``core_clk``                 in    1       The only clock. ``scan_clk`` is defined on it in mode shift.
``rst_n``                    in    1       Asynchronous reset, active low, synchronized inside
``scan_en``                  in    1       Scan shift enable, low in functional operation
``scan_in``                  in    24      Scan chain inputs
``scan_out``                 out   24      Scan chain outputs
``engP_valid``               in    1       Engine port P (0 to 3) write valid
``engP_data``                in    256     Header vector, field f in bits 16f+15 to 16f
``engP_mask``                in    16      Field mask, bit f for field f
``engP_slot``                in    9       Slot number
``engP_stage``               in    2       Engine stage, 0 to 3
``engP_ready``               out   1       Port P accepts a write
``disp_valid``               in    1       Dispatch record valid
``disp_slot``                in    9       Slot, or register address for a configuration packet
``disp_domain``              in    6       Ordering domain, or operation for a configuration packet
``disp_expected``            in    2       Expected contributions 1 to 3; 0 marks a configuration packet
``disp_handle``              in    32      Packet handle, or write data for a configuration packet
``disp_ready``               out   1       The block accepts a record
``tok_valid``                out   1       A free slot is offered
``tok_slot``                 out   9       The offered slot
``tok_ready``                in    1       The dispatcher takes the offered slot
``egr_valid``                out   1       An egress beat is offered
``egr_data``                 out   256     Corrected header, field f in bits 16f+15 to 16f
``egr_handle``               out   32      Packet handle, or register value in a configuration answer
``egr_err``                  out   2       Bit 0: a field was corrected. Bit 1: a field was uncorrectable
``egr_resp``                 out   1       The beat answers a configuration packet
``egr_ready``                in    1       The egress scheduler takes the beat
============================ ===== ======= ===========================================================

Every ready, ``tok_valid`` and ``egr_valid`` comes straight from a register. Scan chains 0 to 11 run through the banks
(bank b holds chains 3b to 3b+2), chains 12 to 19 through the release partition and chains 20 to 23 through the top
logic. In functional operation ``scan_en`` and ``scan_in`` are held low.

Reset
-----

``rst_n`` is synchronized by two flip-flops and then passes through a reset pipeline, so that every register of every
level leaves reset on the same edge. All registers have synchronous reset. A low pulse on ``rst_n`` of at least two
``core_clk`` cycles resets the block. While any level is in reset every ready, ``tok_valid`` and ``egr_valid`` is low,
so no port accepts or offers a transfer. Each of them may rise from the first edge at which no register is held in
reset, and the reset takes effect 3 to 6 cycles after ``rst_n`` falls and ends 3 to 6 cycles after ``rst_n`` rises.
Transfers made between the fall of ``rst_n`` and the moment that reset takes effect are cancelled with everything else.

A reset cancels every token and record issued before it. After a reset every slot is free, every list is empty, every
counter reads zero and the configuration registers hold their reset values. A reset also disarms an injection that a
bank holds. The SRAM contents survive a reset and are never trusted, because every slot is initialized when it is
dispatched. A write for a slot that was dispatched before the reset is dropped and counted, unless that slot has been
dispatched again since, in which case it merges into the new packet. Engines must therefore be reset with the block, or
the dispatcher must hold its first record after a reset until the DROPPED register has counted every write that the
engines presented after the reset, because an accepted write can still wait in a skid buffer or bank queue and merge
after a new initialization.

Slot tokens
-----------

The block offers free slots, one per cycle at most. A slot is free after reset, and again from the cycle after its
header's read data has come back from its bank, until its token is taken. The offered slot is the lowest-numbered free
slot that is not already offered, among the slots whose read data arrived at least three edges before ``tok_slot``
is loaded. An offered token is held until it is taken, even if a lower slot becomes free meanwhile. After a reset with no slot in use the tokens come out as
0, 1, 2 and so on, one per cycle while ``tok_ready`` is high. A slot that is freed is not offered again before the third
edge after its egress read data has arrived.

Dispatch
--------

A record with ``disp_expected`` of 1 to 3 is a data record. It must name a slot whose token was taken and that has had
no record since. It appends the slot to the tail of its domain's list and initializes the slot in its bank: every field
becomes a zero codeword with stage tag 0, the handle is stored, the received count is cleared and the slot becomes
live. A data record never waits. It reaches its bank on the third edge after its acceptance, and an engine write for
the slot may be presented from the cycle after the record's acceptance. Such a write merges after the initialization
(R12).

A record with ``disp_expected`` of 0 is a configuration packet. ``disp_slot`` is the register address, ``disp_domain``
the operation (0 read, 1 write) and ``disp_handle`` the write data. It waits in the answer register until the egress
queue has room, and is answered by one egress beat with ``egr_resp`` set. ``disp_ready`` is low while the answer register
is full and a second configuration packet waits behind it, so a data record never waits behind a configuration packet
(R1). The order between a configuration answer and data headers is free. Two configuration packets are answered in
their order of acceptance.

Engine writes
-------------

Each engine port has a two-entry skid buffer and takes at most one write per cycle. A write names a slot, a 2-bit stage,
a 16-bit mask and 256 bits of data. It is steered to bank ``slot[1:0]`` at row ``slot[8:2]``. The crossbar arbitrates
round robin among the ports that target one bank, and sends at most one write to each bank per cycle. A port whose write
loses keeps it and lowers its ready when its buffer fills.

A write to a live slot merges: field f takes the write's value when mask bit f is set and the write's stage plus one is
greater than the field's stage tag, and its tag becomes the stage plus one. Every accepted write to a live slot counts as
one contribution, whatever its mask and whatever it kept. The write that brings the received count to the expected count
completes the slot, which then stops being live. A write to a slot that is not live (never dispatched since reset,
already complete, or dispatched before the last reset and not since) is dropped, writes nothing, and counts once in the
DROPPED register (R2, R10).

Precedence when writes meet on one field:

* A higher stage always wins, whatever the arrival order.
* Of two writes of equal stage, the one merged first wins, because the later one is not higher. Writes from one port
  merge in the port's order. Which of two writes from different ports merges first is free (R13).
* A field that no write keeps reads as zero with a clean code (R3).
* Back-to-back writes to one slot, in consecutive cycles through one bank, merge exactly as if they were far apart.

Egress
------

Each completed header leaves as one beat with ``egr_resp`` low. ``egr_data`` holds the corrected fields. A field with an
uncorrectable error carries its data bits as stored. ``egr_handle`` holds the handle from the record, ``egr_err[0]`` is
set when any field had a single-bit error and ``egr_err[1]`` when any field had an uncorrectable error. The handle is
not protected and ``egr_err`` does not cover it.

Within one domain, headers leave in the order in which their records were accepted, whatever the order in which the
slots complete. A domain's header leaves only when every earlier slot of that domain has left. Between domains the
order is free. The block picks ready domains round robin.

Throughput and latency, with ``egr_ready`` high:

* one header per cycle while two or more domains have a complete head slot,
* at least one header every two cycles from a lone domain,
* one write per bank per cycle, with dispatch idle,
* at most 20 cycles, and 13 as built, from the acceptance of the write that completes a domain's head slot to the
  header's egress transfer, without contention.

Configuration registers
-----------------------

Addresses are ``disp_slot`` values. Every register is 32 bits, and unused bits read as zero. A write to a counter clears
it, whatever the data, and a write to FREE_SLOTS changes nothing. Counters are 16 bits wide and saturate at 65,535.
DATA_CORRECTED and DATA_UNCORRECTABLE count on the edge after the header's egress transfer.

======= ===================== ====== ========= ==================================================================
Address Name                  Access Reset     Contents
======= ===================== ====== ========= ==================================================================
0x000   CONTROL               rw     0x1       Bit 0: release enable. While it is clear no header is popped.
                                               Headers popped before the write still leave, up to five of them
                                               after its answer.
0x001   INJECT                rw     0x0       Error injection, see below
0x002   DATA_CORRECTED        rc     0         Headers sent with ``egr_err[0]`` set
0x003   DATA_UNCORRECTABLE    rc     0         Headers sent with ``egr_err[1]`` set
0x004   TAG_CORRECTED         rc     0         Tag words whose counts or domain were corrected
0x005   TAG_UNCORRECTABLE     rc     0         Tag words whose counts or domain could not be corrected
0x006   TAG_PARITY            rc     0         Tag words whose stage-tag parity failed
0x007   LINK_CORRECTED        rc     0         Links corrected when read or linked to a head
0x008   LINK_UNCORRECTABLE    rc     0         Links not correctable when read or linked to a head
0x009   DROPPED               rc     0         Writes dropped because their slot was not live
0x00A   FREE_SLOTS            ro     512       Number of free slots, offered token included
======= ===================== ====== ========= ==================================================================

The answer's ``egr_handle`` is the register's value after the operation (for a read, the value; for a write, the new
value), ``egr_data`` is zero and ``egr_err`` is zero. The answer to an INJECT write holds the value as written. A write
to a counter is answered with zero, and an event on the same edge is counted after the clear. An unknown address or
operation changes nothing and is answered with ``egr_handle`` zero and ``egr_err`` of 2'b10. A register is read when
the packet enters the answer register.

INJECT arms one error. A new INJECT write replaces an injection that has not been used, in a bank or waiting for a
link lane.

====== ========= =================================================================================
Bits   Name      Meaning
====== ========= =================================================================================
1:0    target    0 none, 1 data codeword, 2 tag word, 3 link lane
3:2    bank      Bank for targets 1 and 2
7:4    field     Field for target 1
13:8   bit_a     Bit to flip: 0 to 21 in a field codeword, 0 to 63 in a tag word, 0 to 13 in a link lane
19:14  bit_b     Second bit, flipped only when ``double`` is set
20     double    Flip both bits. With ``double`` set, ``bit_b`` must differ from ``bit_a``.
====== ========= =================================================================================

A bit number beyond the codeword (22 to 63 in a field, 14 to 63 in a link lane) flips nothing. Targets 1 and 2 are
handed to the bank on the cycle after the write. The bank applies them to the next engine write
that merges there: target 1 flips bits of field ``field``'s codeword as written (a write that does not keep the field
uses the injection up with no effect), and target 2 flips bits of the tag word as written. Target 3 flips bits of the
next link lane written. The target bits read back as zero once the injection has been handed on (targets 1 and 2) or
used (target 3). The other bits read back as written.

Field codewords are a Hsiao (22,16) code, with the field in bits 0 to 15 and check bit j in bit 16+j. Check bit j is
the XOR of the data bits whose column has bit j set. The columns of data bits 0 to 15 are 0x13, 0x23, 0x0D, 0x15, 0x25,
0x19, 0x29, 0x31, 0x0E, 0x16, 0x26, 0x1A, 0x2A, 0x32, 0x1C, 0x2C.

Bits 48 to 62 of a tag word are the (15,10) codeword of the counts and domain, bits 0 to 47 the stage tags and bit 63
their parity. A single flip in 48 to 62 is corrected by the next write to that slot and counted in TAG_CORRECTED, a
double flip there is counted in TAG_UNCORRECTABLE, and a flip in 0 to 47 or 63 is counted in TAG_PARITY. A write whose
tag word is uncorrectable is counted and dropped, and its slot stays live. Link lanes are (14,9) codewords, bits 0 to 8
being the link. A single flip is corrected, counted in LINK_CORRECTED, and the list order is kept. A double flip is
counted in LINK_UNCORRECTABLE and the list may break, which is the outcome of any uncorrectable error. Until the
next reset the domain may then stall or send the stale header of another slot, and a slot may be freed twice.

Where requests meet
-------------------

============================================================ ======================================================
Case                                                         Outcome
============================================================ ======================================================
Write in the first allowed cycle after its record (R12)      Merges after the initialization
Write to a slot that is not live (R2, R10)                   Dropped, counted in DROPPED, no header
Write accepted before its slot's record (a protocol error)   Merges into the new packet or is dropped
Write left over from before a reset, slot not dispatched     Dropped and counted
since
Write left over from before a reset, slot dispatched again   Merges into the new packet (engines must be drained)
Two writes of equal stage to one field (R13)                 The first merged wins; between ports the order is free
Writes of different stages to one field                      The higher stage wins
Configuration packet with egress held low (R1)               Waits in the answer register; data records go on
Configuration answer against data headers                    Order free
Two configuration packets                                    Answered in order
Append and pop on one domain in one cycle                    Both take effect; the header order is the record order
Pop of a domain's last slot while a record for it arrives    The new slot becomes the head and leaves after it
Completion of the slot that has just become head             The head is released as complete
Link read of a row that a link write is waiting for (R9)     The read sees the waiting link
Links of several domains in one row                          Each domain's order is kept and no record waits
Slot released, freed and dispatched again (R11)              Released only after its own writes complete
Single-bit link error on a pop                               Counted; the domain's order is kept
Pop of a tail slot whose link was never written              The link is not checked and nothing is counted
Egress or token back-pressure                                Nothing is lost; the block waits
============================================================ ======================================================

Partition ports
---------------

Every partition input is captured by a register inside the partition, and every partition output comes from a register,
with at most one buffer between port and register. The top adds no logic between partitions except the OR of the read
returns. All partition ports of one direction between a bank and the release partition therefore take exactly one top
wire of one cycle.

``rob_bank`` (four copies, ``u_bank0`` to ``u_bank3``):

============================= ===== ===== ==============================================================
Port                          Dir   Width Meaning
============================= ===== ===== ==============================================================
``core_clk``, ``rst_n``       in    1     Clock, and reset from the top's reset pipeline (synchronous)
``scan_en``                   in    1     Scan shift enable
``scan_in``                   in    3     Scan chain inputs
``scan_out``                  out   3     Scan chain outputs
``wr_valid``                  in    1     Write from the crossbar output register
``wr_row``                    in    7     Slot row (slot bits 8 to 2)
``wr_data``                   in    256   Header vector
``wr_mask``                   in    16    Field mask
``wr_stage``                  in    2     Engine stage
``wr_credit``                 out   1     One-cycle pulse: a queue entry was freed
``init_valid``                in    1     Slot initialization from the release partition
``init_row``                  in    7     Row
``init_domain``               in    6     Domain
``init_expected``             in    2     Expected count, 1 to 3
``init_handle``               in    32    Handle
``inj_valid``                 in    1     Arm an error injection (one-cycle pulse)
``inj_tag``                   in    1     0 data codeword, 1 tag word
``inj_field``                 in    4     Field for a data codeword
``inj_bit_a``, ``inj_bit_b``  in    6     Bits to flip
``inj_double``                in    1     Flip both bits
``evt_complete``              out   1     The merge completed a slot
``evt_drop``                  out   1     A write to a slot that is not live was dropped
``evt_row``                   out   7     Row of the completed slot
``evt_domain``                out   6     Domain of the completed slot
``evt_tag_corrected``         out   1     A tag word's counts or domain were corrected
``evt_tag_uncorrectable``     out   1     A tag word's counts or domain were uncorrectable
``evt_tag_parity``            out   1     A tag word failed parity
``rd_valid``                  in    1     Read request from the release partition
``rd_row``                    in    7     Row to read
``rd_data``                   out   384   Row as stored (16 codewords and the handle), zero when no read
============================= ===== ===== ==============================================================

``rob_release`` (``u_release``) has the dispatch, token and egress ports of the top under the same names, its own
``core_clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, and:

================================ ===== ===== ==============================================================
Port                             Dir   Width Meaning
================================ ===== ===== ==============================================================
``evtB_complete`` and the rest   in    as    Completion event bus of bank B (0 to 3), one port per signal
of ``evtB_*``                                of ``rob_bank``
``init_valid``                   out   4     Slot initialization, one bit per bank
``init_row``, ``init_domain``,   out   as    Shared by the four banks
``init_expected``,                           of ``rob_bank``
``init_handle``
``rd_valid``                     out   4     Read request, one bit per bank
``rd_row``                       out   7     Shared by the four banks
``rd_data``                      in    384   OR of the four banks' ``rd_data``
``inj_valid``                    out   4     Error injection, one bit per bank
``inj_tag``, ``inj_field``,      out   as    Shared by the four banks
``inj_bit_a``, ``inj_bit_b``,                of ``rob_bank``
``inj_double``
================================ ===== ===== ==============================================================

Partition timing, counted from edge 0 at which the top accepts an engine write, and edge d at which the release
partition accepts a data record:

========================================================== =====
Register that captures                                     Edge
========================================================== =====
Top ingress skid buffer                                     0
Crossbar output register (``wr_*`` driven)                  1
Bank queue entry                                            2
Tag SRAM read address, merge stage M1                       3
SRAM writes, event at the bank output (M2)                  4
Release event input register                                5
Release dispatch input register                             d
Release initialization output register (``init_*``)        d+1
Bank initialization input register                          d+2
Initialization in M1                                        d+3
Initialization in M2                                        d+4
========================================================== =====

A read request leaves the release output register at edge r, is captured by the bank at r+1, addresses the data SRAMs
at r+2 and returns in the bank output register at r+3. The release partition captures the OR of the returns at r+4.
A write credit is taken when the crossbar output register loads, and is counted back when the bank's ``wr_credit``
register is seen by the counter. The loop is four cycles, so a ``QUEUE_DEPTH`` of 4 or more gives one write per bank
per cycle. The design is built with 6.
