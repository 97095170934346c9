Release partition: placed timing
================================

The release partition was the one level far off the placement target (worst setup slack
within -45 ps of 909 ps at SS). On the strip of 68.904 x 194.940 um, the first RTL placed
at -121.2 ps (TNS -131 ns over 2,611 endpoints). Grouped by start and end register:

======== ========= ==================================================
Worst    Paths     From, to
======== ========= ==================================================
-121.2   50        ``u_lists.u_link_sram`` to ``u_lists.head_complete_q``
-115.5   256       ``egr_ready`` to ``u_egress.egr_data``
-113.7   320       ``egr_ready`` to ``u_egress.g_entry.handle_q``
-103.2   463       ``tok_ready`` to ``u_tokens.free_count``, ``free_q``
-101.7   127       ``u_lists.u_link_buffer.entry_row`` to the link SRAM
-88.8    5         ``u_lists.rd_row`` to the ``rd_row`` port
======== ========= ==================================================

``egr_ready`` and ``tok_ready`` fed the egress queue and the token logic through several
gates, which leaves 282 ps after the partition's 600 ps input budget. The ``rd_row`` port
was reached through a buffer, an inverter and two more buffers. The P1 path had 19 cells
after the SRAM's 240 ps, and 150 ps of it was one wire::

    u_lists.u_link_sram.u_macro/rdata_out[16]       239.8  239.8
    _67191_/Y (BUFx6f_ASAP7_75t_SL)                  24.8  759.6
    _72604_/Y (BUFx12f_ASAP7_75t_SL)                172.0  931.6
    u_lists.head_complete_q[32]$_SDFFE_PN0P_/D              980.7   slack -121.2

The placer had put the 512-bit complete register and its lookup near the bottom of the
strip (centre y = 22 um), the link SRAM at mid-height and the head registers near
y = 137 um. We tried twice to pull the list registers beside the SRAM with an inclusive
region. A tall region failed at once (GPL-0301, 113% outside it), because the placer keeps
every other cell out of a region. The two that ran were worse:

=============================== ============ ============== ===============
Figure                          No region    Around SRAM    Beside SRAM
=============================== ============ ============== ===============
WNS after repair_timing         -121.2 ps    -127.7 ps      -150.0 ps
P1 (SRAM to head_complete_q)    -121.2 ps    (not read)     -141.0 ps
Detailed placement              legal        79 cells fail  legal
=============================== ============ ============== ===============

With the registers fenced, the gates that feed them stay outside, so the wire moves rather
than shrinks. Neither region is in the flow. The findings went back to the RTL, whose next
version registers the complete lookup (``lookup_complete_q``) and shortens the ready
inputs. On the same floorplan:

=============================== ============ ============
Figure                          First RTL    Revised RTL
=============================== ============ ============
Synthesized cells               40,683       41,219
Placed utilization              49.9%        50.7%
WNS                             -121.2 ps    -16.9 ps
TNS                             -131,266 ps  -94.4 ps
Violating endpoints             2,611        60
Worst P1 path (SRAM to list)    -121.2 ps    -3.7 ps
SLVT share                      21.3%        16.8%
=============================== ============ ============

The worst paths left are ``egr_ready`` to ``u_egress.fifo_count_q`` (-16.9 ps) and
``fifo_head_q`` (-6.4 ps). P1 now spends 240 ps in a chain of five synthesis buffers
(fanout 10 each) that carries a link bit to the 64 head registers. Taking the synthesis
buffers out at the floorplan (``remove_buffers``) so that the placement stage builds its
own trees gave -18.0 ps, TNS -830 ps and 159 violating endpoints, so the flow keeps them.

Six registers of ``u_lists`` still lose their names in synthesis (``_74427_`` to
``_74432_``). They must get stable names in the RTL, because revision B matches registers
by name.

Not checked here: hold, the clock tree, and routing.
