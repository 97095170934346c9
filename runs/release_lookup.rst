Release partition: the link SRAM's read data and the lookup
===========================================================

Cause
-----

The whole sign-off run of the release partition at b067656 (signoff 1.6d, SIGNOFF OPEN) missed setup by 21.2 ps at SS
at 51 endpoints, -274.2 ps in all. Grouped by start point in ``timing/func/SS/sta.tsv``:

=========================================== ========== ========== ==================================================
Start                                       Endpoints  Worst (ps) Ends at
=========================================== ========== ========== ==================================================
Link SRAM's read data                       7          -21.2      ``lookup_complete_q``
``egr_ready``                               7          -13.9      The egress entries' clock gates
``event_domain_q``                          7          -11.9      ``head_complete_q``
The link buffer's ``entry_row``             28         -5.2       The link SRAM's write data and mask
``lookup_domain_onehot_q``                  1          -0.5       The link SRAM's read address
``reset_n_q``                               1          -0.2       ``event_drop_q``
=========================================== ========== ========== ==================================================

This change is about the first group. In the RTL of f24e68c, P1 took the raw lane through the lane and buffer pick,
looked the new head up in the 512-bit complete register and wrote the result into the eight group copies of
``lookup_complete_q``. From ``timing/func/SS/setup.rpt``::

    u_lists.u_link_sram.u_macro/rclk (fakeregfile_128x64)                  0.2979
    u_lists.u_link_sram.u_macro/rdata_out[17] (fakeregfile_128x64)  0.2398 0.5377
    ...  (lane and buffer pick, one-hot digits, 512-to-1 AND-OR, 18 cells)
    u_lists.lookup_complete_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)           1.2069
    slack (VIOLATED)                                                       -0.0212

That is 669 ps of logic after the SRAM's 240 ps. The same read data also reached ``single_q`` through the compare of
the raw link with the tail (+6.9 ps) and ``replay_valid_q`` through the syndrome (+2.6 ps), so a faster lookup alone
would have left the SRAM's paths without margin. Every cell on the worst path was SLVT already, and the SRAM's read
clock could not come earlier, since the read address had 0.06 ps to spare.

Change
------

We moved the lookup off the SRAM instead of speeding it up. Each domain now keeps its head's successor in ``next_q``
(576 flip-flops) with a pair flag that says next is the tail. P0 sends the head to the bank and reads the link lane of
next. P1 makes next the head, with its complete bit looked up from ``p1_next_q``, which P0 loaded with the pop. The
link that comes back is the new next, and it goes as read into ``lookup_code_q``. The arbiter takes next from there
for one cycle, and on the next edge the lookup stage writes the corrected link into ``next_q`` and sets ``pair_q``
from a compare with the tail. A lone domain is still picked every other cycle.

The SRAM's read data now reaches only ``lookup_code_q`` and ``lookup_error_q``. The syndrome is formed for the four
lanes and the buffered link at once, and the pick comes last. A nonzero syndrome holds the domain out of P0 for the
cycle in which its raw next stands in the lookup register, which replaces the replay stage and its registers. A
record for a one-slot domain sets next directly, so the head's link is never read back. It is still written, and it
is decoded as it is written so that an injected flip is counted as before. Both checks can count in one cycle, so
``link_corrected`` and ``link_uncorrectable`` are two bits wide into the configuration counters.

The RTL changed in three commits: 45d2a4a (next per domain and the lookup stage), 0e9fde7 (the syndrome per lane, the
lookup from ``p1_next_q`` alone, ``next_q`` enabled per domain) and 894bb3b (an empty domain's record loads
``next_q``, so that P0 never reads the row of an unknown next). The release loop model followed in ddd9b8c.

Placement
---------

Each column is ``make place-rob_release`` on the flow of this branch, with the unchanged design from a copy of
a81bea8 in a build folder of its own. Its figures repeat those of the shared build's placement of 2026-12-23 exactly.
Slack is the flow's own, at SS with ideal clocks and placement parasitics. The SRAM rows come from ``report_checks
-from`` the SRAM's ``rdata_out`` pins on ``5_place.odb`` with the flow's setup.

=================================== ============== ============== ============== ==============
Figure                              f24e68c        45d2a4a        0e9fde7        894bb3b
=================================== ============== ============== ============== ==============
Synthesized cells                   42,225         43,965         43,545         42,996
Synthesized area (um2)              5,882.6        6,125.1        6,128.2        6,094.2
Placed logic cells                  43,696         45,406         44,947         44,411
WNS (ps)                            -43.7          -9.1           -3.8           -4.5
TNS (ps)                            -1,030.5       -393.8         -66.2          -26.8
SLVT share                          17.1%          17.4%          15.4%          18.1%
SRAM data, worst path (ps)          -43.7          +77.6          +132.8         +137.6
Logic after ``rdata_out`` (ps)      663            536            472            468
SRAM data to ``single_q`` (ps)      -22.1          none           none           none
SRAM data to ``replay_valid_q``     -17.9          none           none           none
SRAM data to ``lookup_code_q``      n/a            +381.0         +419.2         +485.8
Arbiter to the SRAM read address    +11.5          +17.2          -3.8           +7.4
=================================== ============== ============== ============== ==============

The worst path from the SRAM ends at ``lookup_complete_q`` before the change and at ``lookup_error_q`` after it. At
894bb3b it is 10 cells: the syndrome's three XOR levels, the error pick and the copy for the popped domain's group.
The old path read 22 ps better at sign-off than at placement (-21.2 against -43.7 ps), after the clock tree and the
ECO's sizing and Vt swaps, so we expect the SRAM's paths to keep well over 60 ps of margin after the route.

The endpoints left near zero at 894bb3b are ``rd_valid`` (-4.5 ps) and ``issue_slot`` (-3.9 ps) from the arbiter,
as before the change (-9.5 and -4.4 ps), ``next_q`` (-2.1 ps) from the dispatch register through the append enable,
and ``head_complete_q`` (-1.1 ps) through the completion events, as before (-0.9 ps). The new lookup from
``p1_next_q`` into ``head_complete_q`` reads +2.7 ps. The read-address path from the arbiter moves by 20 ps between
placements of nearly the same netlist, and its payload grew from 18 to 29 bits.

Function
--------

The function checks ran on 894bb3b as ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage
-j 4``, each level with its own output folder.

=================== ==============================================================================================
Run                 Result
=================== ==============================================================================================
rob_release         design, bench 15 of 15, coverage 100% of 567 lines and 219 branches, mutants 30 of 30 and 20 of
                    20 (one more proved equivalent); lock fails
rob                 lock, design, bench 15 of 15, coverage 100% of 840 lines and 294 branches, mutants 30 of 30 and
                    20 of 20 (two more proved equivalent)
xcheck              ``scripts/xcheck.py``: PASS, 0 unknown samples in 234 cycles
make model          at ddd9b8c: slot life no error to depth 16 (2,370,602 states, 179 s), release loop no error
                    (828,765 states, 73 s), each on two threads
counterexamples     ``make -C model counterexamples``: all six variants fail, the release loop's with a buffer
                    overflow, a wrong head and a lookup register that no longer holds the next record
=================== ==============================================================================================

The bench reads a lone-domain rate of 0.5 headers per cycle and a multi-domain rate of 1.0, and its head latency
figure is unchanged. The lock item fails on ``signoff/rob.limits.toml``, which this branch carries from before the
die-area goal of 04ca63a, and a lock-only run of ``signoff/rob.toml`` on the same tree fails it as well. There is no
``make bench`` target.

Not run
-------

The clock tree, route, ECO and the whole sign-off run of the changed partition were not run, so the margins above are
placement estimates. Gate-level simulation, equivalence and the top were not run either. The placements used this
branch's floorplan of the release partition, not the wider one on main.

The other 44 endpoints of the sign-off run start elsewhere, and this change does not address them, so the partition
can still miss at ``egr_ready`` (-13.9 ps) and through the completion events (-11.9 ps) after its next route.

Two things are left open. The SRAM's read clock now has room to come later, which would help the read address, and
that is a change to the clock tree stage. The lookup from ``p1_next_q`` now ends in the 64 ``head_complete_q``
flip-flops, where it ended in eight group copies before. If it misses after the route, the lookup can go into group
copies again, with ``head_complete_q`` loaded from them one edge later, as f24e68c did.
