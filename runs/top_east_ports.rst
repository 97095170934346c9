Top placement: east port buffers
================================

With the release partition flush against the east edge, the top failed at placement with
WNS -68.2 ps and TNS -109.9 ps. The two failing endpoints were release partition pins fed
straight from east ports::

    450.0  input external delay
    505.3  disp_valid (in)                       12.7 fF, slew 104
    592.7  input3855/Y (BUFx2_ASAP7_75t_L)       30.0 fF, slew 201
    644.8  u_release/disp_valid (rob_release)    required 576.6

The release partition's east pins lie at the same y as the top's east ports, but the top
buffers every switching port, and the only rows for those buffers were west of the 69 um
wide partition. Every east port net therefore ran across the partition to its buffer and
back again. The 305 ps setup that the partition model puts on ``disp_valid`` left no room
for about 140 um of wire.

We moved the release partition 2.16 um west, out of the crossbar region, and the rows
between it and the die's edge now take the 355 port buffers. The die, the release
partition's size and the read-return channel (11.88 um) are unchanged, and the east ports
keep their order and offsets. The width is derived with the other floorplan sizes. After
placement all 355 buffers (BUFx2_ASAP7_75t_L) are in the column, each within 0.14 um in y
of its port, and no other cell is there. The same path now reads::

    450.0  input external delay
    452.3  disp_valid (in)                       0.6 fF, slew 11
    519.1  input4020/Y (BUFx2_ASAP7_75t_L)       18.2 fF, slew 114
    521.0  u_release/disp_valid (rob_release)    required 576.6

Most of the remaining 18.2 fF is the partition model's own pin load.

============================================ ========== ==========
Figure                                       Flush      Column
============================================ ========== ==========
WNS (ps)                                     -68.2      55.6
TNS (ps)                                     -109.9     0.0
``u_release/disp_valid``                     -68.2      55.6
``u_release/egr_ready``                      -41.8      64.7
``u_release/disp_expected[1]``               20.4       119.2
``u_release/disp_expected[0]``               20.4       119.2
``u_release/tok_ready``                      21.3       134.5
Worst path of the top's own logic            130.2      156.3
Logic cells                                  12,759     12,737
Taps and end caps                            3,439      4,879
============================================ ========== ==========

The column's 720 rows get two end caps each from tapcell and no taps. The end caps are the
same tap cell, and the floorplan now fails if any column row lacks one. The column has its
own M5 strap pair and M6 strap stubs, and these join the rest of the grid through the
bottom M6 pair, which passes under the release partition's edge where its abstract has no
M6 obstruction. ``check_power_grid`` reports every VDD and VSS shape connected. The top's
flow from floorplan to placement took about 2 minutes.

Open points
-----------

``scripts/check_floorplan.py`` now fails the top with one finding, "partition u_release
does not reach the east edge". Its plan for ``u_release`` should require the partition's
east side to lie 2.16 um from the die's east edge rather than on it. The floorplan section
of the specification should name the column in the same way. Every other check passed
(channels 11.88 um, chains of 861 and 862 flip-flops).

The column's supply depends on the release abstract leaving its bottom 1.06 um free of M6.
A dedicated M7 pair over the column is the sturdier fix, but it needs a change to the
shared power grid script, which reruns every partition, so it waits for revision B, when
the release partition is rebuilt anyway and the column needs new straps in any case.

Not checked here: routing of the column (each port's M4 pin, its buffer and the release pin
lie within 2.2 um of each other, next to the M5 strap vias), hold, and the clock tree. The
column is too narrow to show in the layout picture.
