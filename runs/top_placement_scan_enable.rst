Top placement: the scan enable into the partitions
==================================================

The top was placed with the partitions as macros (abstracts and slow-corner models written
from their placed databases). Every path of the top's own logic meets 909 ps except eight
from ``scan_en`` that miss by under 2 ps. The real failures are the scan enable at the
partition pins:

========= ==========================
Slack     Path
========= ==========================
-120.8    ``scan_en`` to ``u_release``
-112.4    ``scan_en`` to ``u_bank0``
-110.1    ``scan_en`` to ``u_bank2``
-108.3    ``scan_en`` to ``u_bank3``
-67.1     ``scan_en`` to ``u_bank1``
-1.6      ``scan_en`` to ``u_crossbar.g_bank.data_q``
========= ==========================

The release partition's model puts 442 ps of setup on its ``scan_en`` pin, which is its own
buffer tree from the pin to 7,191 SE pins plus their setup, and each bank's model has
424.5 ps. The flow's SDC leaves ``scan_en`` free and gives it 40% of the clock as input
delay (363.6 ps), and the top needs about 190 ps more to spread it over the die::

    363.6  input external delay
    371.8  scan_en (in)
    395.1  input4980/Y (BUFx16f_ASAP7_75t_SL)
    463.7  rebuffer5651/Y (BUFx12f_ASAP7_75t_SL)
    486.1  load_slew5638/Y (BUFx16f_ASAP7_75t_SL)
    524.0  net4980_tree_0_1445481/Y (BUFx16f_ASAP7_75t_SL)
    560.4  u_release/scan_en (rob_release)          required 439.6

The budget cannot be met by placement: 882 - 363.6 - 442.4 leaves 76 ps for the top's
wire across the die. These paths exist only in the flow's own mode. Mode ``func`` holds
``scan_en`` at 0 and mode ``shift`` runs at 10 ns. In the flow they still steer the placer
and the repair, so the constraints should give a free scan enable a budget that a hierarchy
can meet at 909 ps (for example a smaller input delay at the top and at the partition
pins in the flow mode), or time it only against ``scan_clk``.

Not checked here: the clock tree, hold, and flat timing across the levels. The partition
models come from placed databases with ideal clocks, so every figure at the top is an
estimate.
