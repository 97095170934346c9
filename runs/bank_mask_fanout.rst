Bank placement: SRAM mask nets strung into buffer chains
========================================================

The first placement of ``rob_bank`` (first RTL draft, 86 x 94 um outline) closed at
-8.6 ps, and every one of the worst paths was the tag loop ending on a data SRAM mask pin.
The path report showed a chain of fourteen repeaters between the field's keep gate and the
SRAM::

    _13353_/Y (NAND2x2_ASAP7_75t_SL)       29.5  436.6
    wire3013/Y (BUFx16f_ASAP7_75t_SL)      50.8  487.5
    load_slew3005/Y (BUFx12f_ASAP7_75t_SL) 18.3  505.8
    ...
    load_slew2991/Y (BUFx3_ASAP7_75t_SL)   24.9  840.1
    g_data_sram[3].u_sram.u_macro/wmask_in[49]     840.6

Each field's keep bit drives 22 mask pins of one SRAM, and each mask pin is 5 fF, so the
net carries 110 fF along a 3 um column of pins. Right after global placement that net
had a slew of 1.9 ns on a NAND2x1. ``repair_design`` fixes it by buffering along the
Steiner tree, which for a column of pins is a chain with one load per buffer. The scan
enable was strung the same way, through eighteen BUFx16f in series to its last SE pin,
which alone missed the cycle by 400 ps.

We now build buffer trees ourselves right after scan stitching. Every non-clock net with
more than 32 loads or more than 60 fF of pin load is split by location into groups of at
most 40 fF (8 mask pins, 24 flip-flop inputs), each group gets a BUFx4f at its centre, and
the step repeats on the new buffers until the root drives one group. ``repair_design`` and
``repair_timing`` then size the trees. Timing-driven global placement is told not to keep
its own virtual buffering (``-keep_resize_below_overflow 0``), because otherwise the chains
are already in place when the trees are built.

Same netlist and floorplan, measured on the mask pin above and on the whole bank:

=============================================== ============ ============
Figure                                          Chains       Trees
=============================================== ============ ============
Mask path right after global placement          -528 ps      -528 ps
Mask path after buffering, before timing repair (not read)   +148 ps
Bank WNS after repair_timing                    -8.6 ps      +1.2 ps
Buffers inserted by the final repair_design     370          73
=============================================== ============ ============

The trees are not balanced for skew, which does not matter on data nets. Hold on the SRAM
inputs is not looked at until the clock tree is built.
