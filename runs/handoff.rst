Hand-off of revision A
======================

We ran ``make -j3 handoff`` at d6c0ab4 on copies of the final databases, GDS, parasitics and partition views in
``/var/cache/h_handoff/build``. They are the files that sign-off read (the sha256 of each ``final.odb`` equals the
one in that level's ``report.json``): the bank and the release partition from the flow of b067656, and the top from
the run at 1ee5f84, on the partitions of a70c712. The copies hold no earlier stages, so the flow was kept from
running with ``make -o`` on every ``final.*`` file, the partition views and ``runs/rob_congestion.png``::

    make -j3 handoff ROB_BUILD=/var/cache/h_handoff/build -o /var/cache/h_handoff/build/rob/final.odb ...

Every target passed. A second run from an empty hand-off folder wrote the same files byte for byte. The machine's
load average stood at 9 to 11 from other jobs on its 15 cores.

==================================== ============
Run (make -j3, one thread a session) Wall time
==================================== ============
All three levels from empty          250 s
``handoff-rob_bank`` alone           45 s
``handoff-rob_release`` alone        103 s
``handoff-rob``, partitions done     96 s
==================================== ============

Timing
------

The reports' worst slack against sign-off's figures for the same databases, in ps:

=========== ===== ====== ========== ========== ========= =========
Level       Mode  Corner Setup      Setup      Hold      Hold
                         hand-off   sign-off   hand-off  sign-off
=========== ===== ====== ========== ========== ========= =========
rob_bank    func  SS     5.3        5.3        11.5      11.5
rob_bank    func  TT     84.7       103.8      5.3       5.3
rob_bank    func  FF     125.6      139.9      2.2       2.2
rob_bank    shift SS     5,710.5    5,728.9    18.0      11.5
rob_bank    shift TT     5,782.6    5,794.8    10.8      5.3
rob_bank    shift FF     5,824.6    5,830.9    2.8       2.2
rob_release func  SS     -21.2      -21.2      4.0       4.0
rob_release func  TT     79.0       81.1       5.8       4.3
rob_release func  FF     108.6      113.2      1.0       1.0
rob_release shift SS     5,510.9    5,507.1    1.3       4.0
rob_release shift TT     5,631.2    5,630.3    5.7       4.3
rob_release shift FF     5,699.1    5,701.1    1.0       1.0
rob         func  SS     -27.8      -27.8      0.6       0.6
rob         func  TT     67.3       69.3       -4.7      -4.7
rob         func  FF     114.9      118.2      -13.5     -13.5
rob         shift SS     465.1      380.3      -23.6     0.6
rob         shift TT     579.3      516.8      -23.3     -4.7
rob         shift FF     642.6      592.5      -26.5     -13.5
=========== ===== ====== ========== ========== ========= =========

In mode ``func`` at SS every level reads exactly as sign-off, the release partition with 51 failing endpoints and
-274.2 ps in all. At TT and FF setup reads up to 19 ps lower than sign-off, which extracts its own parasitics. We
checked the hand-off's side only: an OpenROAD session that reads the flow's SPEF and reads the SDC afresh at TT gave
85.5 ps at the bank, against 84.7 ps in the report, whose SDC keeps the reference pin chosen at SS.

In mode ``shift`` hold differs from sign-off at every level. The same kind of session gave 18.0 ps at the bank and
-23.6 ps at the top at SS, as the reports do, so the hand-off SDC carries the mode as the flow reads it. We did not
look into sign-off's shift figures. At the top the worst shift paths run through the release partition's pins, and
the partition views in the build (b067656) are not the ones that the top was built and signed off with (a70c712),
so the top's shift figures say nothing about the top as signed off. The top reads 1,434 pins over the slew limit at
SS, against sign-off's 1,422 on its own extraction.

Pins
----

The pin tables of the release partition (914 signal pins) and the top (1,546) agree with the final DEFs through the
pin check's own DEF reader. A revision B of the release partition made from its final DEF (the die 5.94 um narrower,
the east pins moved with the edge) passed ``scripts/check_pins.py``. The same file with ``rd_row[2]`` one M4 track
up and ``disp_domain[0]`` and ``disp_domain[1]`` swapped failed with five rows::

    pin             edge  item              revision A      revision B
    disp_domain[0]  east  y                 158.2200        158.7000
    disp_domain[1]  east  y                 158.7000        158.2200
    rd_row[2]       west  x y               0.0420 74.3640  0.0420 74.4120
    disp_domain[0]  east  order from south  305             306
    disp_domain[1]  east  order from south  306             305
    FAIL rob_release: 5 pin differences

``make check-pins`` fails, since revision B has no hand-off.

Not checked
-----------

- The GDS files are the flow's ``final.gds``, copied. They were not opened, and the top's holds the partitions of
  a70c712, while the partition sets beside it are from b067656.
- The LEF abstracts were not read into a top, and nothing reads the top's own LEF and Liberty yet. The top's Liberty
  was only read back in OpenSTA.
- The bank was not handed off from its rebuild that was running at the time.
