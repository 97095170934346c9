Top level: global route overflow over the bank columns
======================================================

The top was taken through its clock tree and global route once, on bank views written from
the placed bank (a dry run ahead of the routed partitions, 2026-12-22, with the flow at
37f0a88). Its logs and databases were on a build machine that was replaced, so only the
figures below, copied from them at the time, remain. The top has not been run again on the
routed partitions' views.

The clock tree built one trunk from ``core_clk`` with a BUFx16f feed per partition clock pin.
After nine root delay buffers the top's flip-flops sat at about 505 ps at SS, the partitions'
measured insertion delays were met within 12 ps, and hold repair at FF added 3,587 buffers.

Global route then stopped on overflow (GRT-0116):

====================================================== ================= =========== ===========
Global route settings                                  Total overflow    M6          M4
====================================================== ================= =========== ===========
Flow adjustments (M2 0.10, M3 0.15, M6 and M7 0.25)    115,786           63,563      27,005
M4 to M7 at 0, five congestion iterations              69,001            not kept    not kept
====================================================== ================= =========== ===========

The congestion map shows the overflow in horizontal edges over both bank columns (x from 0
to 180 um, y from 20 to 160 um). The top may route only on M6 and M7 over a bank (the banks
use M1 to M5), and M6 is the only horizontal layer there. Three bundles cross those columns
from west to east: engine ports 0 and 1 from the west edge to the crossbar (about 570 wires),
the west banks' read returns to the release partition (768 wires), and the crossbar's writes
to the east banks. With about 3,000 M6 tracks over the die's 195 um height (64 nm pitch), less the supply straps,
the demand is near the whole layer, and it is concentrated over the banks' middle rows,
where the crossbar sits.

The top will not route without a change to its floorplan or to the traffic plan. What we would
try next, judged at global route each time:

* Pins of the west banks' read returns on their east edges, so that the 768 wires leave each
  bank toward the crossbar channel and not over the bank.
* The crossbar between the bank columns, with engine ports 0 and 1 brought along the 12 um
  channel between the bank rows on M4 and M5 as well as M6.
* Bank outlines with their pins spread over two edges, so that the bundles cross the channel
  rather than the bank.

Until the top routes, the top's sign-off run, its GDS and flat timing across the hierarchy
cannot be made.
