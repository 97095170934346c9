Bank clock tree: SRAM clock pins and fast-corner hold
====================================================

The bank's tree is built on the placed database from ``core_clk``, with LVT BUFx4, BUFx8
and BUFx12 and the clock wires estimated on M5. From this stage on the flow loads the FF
Liberty as a second corner, so that setup is repaired at SS and hold at FF in one session.
The flow SDC puts ``scan_clk`` on the same port, which stops the tree builder::

    [ERROR CTS-0114] Clock scan_clk overlaps a previous clock.

We delete ``scan_clk`` for the build. After the tree, ``::clock_tree_built`` is set and the
SDC is read again, which brings the scan clock back and moves the port delays onto the
tree's mean arrival.

SRAM clock pins
---------------

The 14 SRAM clock pins (``rclk`` and ``wclk`` of seven macros) are taken off ``core_clk``
before the tree, so that the tree builder does not give them a macro tree of their own.
Our first script then joined each pair to the nearest leaf net of the register tree. That
clocked the SRAMs about 60 ps after their flip-flops at FF, because the pins take 25 fF each
and sit near the far end of the macro (31.7 um from its lower edge), up to 26 um from the
leaf buffer::

    clkbuf_leaf_38_core_clk_regs/Y (BUFx8_ASAP7_75t_L)   61.5 fF   26.7  143.9
    g_data_sram[3].u_sram.u_macro/wclk (fakeregfile_128x64)        39.9  183.8
    ...
                                                                   -57.2  slack (VIOLATED)

Hold repair found 2,156 endpoints and stopped at its buffer limit (RSZ-0060) after 2,587
buffers. A BUFx8 beside the pins, on the net one level above the leaves, still left the
SRAMs 40 ps late. Each SRAM now gets a BUFx16f (``clkbuf_sram_*``) 1.5 um off its pin edge,
driven from the net two levels above the leaves (``clknet_2_*``). Only the ungated part of
the register tree is used. The first script had put the tag SRAM and one data SRAM on leaves
behind a queue entry's clock gate, which would have lost their write edges.

The three ways of joining the pins, before timing repair and with a 10 ps hold margin in the
first row (5 ps in the others):

================================ ============ ============ ============
Figure                           Nearest leaf BUFx8, 1 up  BUFx16f, 2 up
================================ ============ ============ ============
SRAM clock at FF (ps)            184          162          122 to 129
Flip-flop clock at FF (ps)       122          122          126 to 149
Worst hold at FF                 -57.2 ps     -37.0 ps     -32.0 ps
SRAM inputs below 0 ps hold      (not read)   413          44
SRAM inputs below 5 ps hold      (not read)   419          200
Hold buffers                     2,587, stop  (not run)    1,434
================================ ============ ============ ============

The -32.0 ps left in the last column is the ``scan_in`` port into a flip-flop on a late
leaf, which one or two buffers mend.

Hold margin
-----------

Hold is repaired with a 5 ps margin on top of the SDC's 8 ps of hold uncertainty. That is
what flat timing at the top usually loses against a block timed alone on ASAP7 (4 to 6 ps). Most hold buffers
are on the scan path, where a flip-flop's QN drives the next SI directly: before repair
1,145 SI pins were within 5 ps, against 200 SRAM inputs. The plan's figure of about 400 hold
buffers for the SRAM inputs holds (205 buffers lie in the SRAM inputs' cones).

Results
-------

Clock figures are arrivals at the clock pins, midway between early and late, as the SDC's
port budgets use them. ``report_clock_skew`` reads 207 ps (setup) and 121 ps (hold) because
it counts the clock gates' CLK pins, which are clocked about 90 ps ahead by construction.

====================================== ================ ================
Figure                                 SS               FF
====================================== ================ ================
Flip-flop clock arrival, min/mean/max  229 / 239 / 258  126 / 133 / 149
SRAM clock arrival                     220 to 226       122 to 129
Setup WNS, TNS                         +12.3 ps, 0      +168.8 ps, 0
Hold WNS, TNS                          +11.1 ps, 0      -0.1 ps, -0.1 ps
====================================== ================ ================

The tree has 474 buffers and 346 dummy loads (``clkload*``) that the tree builder adds to
balance its leaves. 411 of the buffers are leaves, on the register tree and on the trees of
the six queue entries' clock gates, and seven are the SRAM buffers. Repair added 1,434 hold buffers and 2 for slew. Utilization is 56%
(4,088 um2). The stage takes 1.5 minutes on 4 threads.

Open points: one scan SI path is left at -0.1 ps of hold (RSZ-0064). The clock slew
limit of sign-off (60 ps at typical) was not checked here.
