Project checks on the final databases
=====================================

``make signoff-checks`` as the last step of ``make -j3 signoff`` from an empty build folder at
1b701fb, 2026-12-24, on that run's final databases and whole sign-off outputs of every level
(the partitions as at 0559e3c, the top routed on the keep-out halo). Flat timing and the clock
report ran at the slow and fast corners, their default at that commit; the typical corner was
run alone afterwards (below). The table is the script's own summary::

    Sign-off checks on the final databases of revision A under build

    check         level        figure                                                        verdict
    utilization   rob_bank     56.4% (target 53, at most 54)                                 MISS
    slvt          rob_bank     8.0% of 12,836 cells (at most 35)                             PASS
    pins          rob_bank     0 of 769 ports misplaced                                      PASS
    layers        rob_bank     highest M5 (at most M5)                                       PASS
    srams         rob_bank     7 SRAMs, 3 facing pairs                                       PASS
    chains        rob_bank     3 chains, 957 to 958 flip-flops                               PASS
    utilization   rob_release  53.7% (target 50, at most 51)                                 MISS
    revision-b    rob_release  58.7% (at most 56)                                            MISS
    slvt          rob_release  16.7% of 48,668 cells (at most 35)                            PASS
    pins          rob_release  0 of 914 ports misplaced                                      PASS
    layers        rob_release  highest M6 (at most M6)                                       PASS
    srams         rob_release  1 SRAM                                                        PASS
    chains        rob_release  8 chains, 900 to 901 flip-flops                               PASS
    slvt          rob          24.7% of 17,176 cells (at most 35)                            PASS
    channels      rob          widest 11.95 um (at most 12)                                  PASS
    keep-out      rob          0 cells, 14 shapes in (85.49, 48.00, 109.49, 72.00)           MISS
    pins          rob          0 of 1546 ports misplaced                                     PASS
    layers        rob          highest M7 (at most M7)                                       PASS
    partitions    rob          5 partitions                                                  PASS
    chains        rob          24 chains, 861 to 862 flip-flops                              PASS
    scan-shift    rob_bank     3 chains, 2048 cycles, 8 s                                    PASS
    scan-shift    rob_release  8 chains, 1934 cycles, 46 s                                   PASS
    scan-shift    rob          24 chains, 2048 cycles, 188 s                                 PASS
    xcheck        rob          0 unknown samples in 234 cycles                               PASS
    flat-timing   all          func slow setup -33.6 ps at 136 endpoints, and 4 more         MISS
    clock-report  all          top to u_bank0 at slow, -47.1 ps between reset_n_pipe$_DF...  MISS
    ir-cells      all          ir-cells: worst cell drop VDD 0.60%, VSS 0.55% (at most 1...  PASS

    Not passed:
      rob_bank utilization: utilization 56.4% is above the ceiling of 54.0% in revision A
      rob_release utilization: utilization 53.7% is above the ceiling of 51.0% in revision A
      rob_release revision-b: revision B would fill the narrowed core to 58.7%, above 56%
      rob keep-out: 14 shapes lie in the keep-out, for example wire of _00489_ on M2, wire of _00489_ on M2/M3, wire of _00489_ on M3, wire of _00490_ on M3/M4
      flat-timing all: func slow setup -33.6 ps at 136 endpoints, and 4 more (log build/checks/logs/flat-timing.log)
      clock-report all: top to u_bank0 at slow, -47.1 ps between reset_n_pipe$_DFF_P_/CLK and u_bank0/reset_n_q$_DFF_P_/CLK, and 16 more (log build/checks/logs/clock-report.log)

    27 checks: 21 PASS, 6 MISS, 0 ERROR

Flat timing across the hierarchy, from the same run (every level's final netlist and sign-off
parasitics, read flat)::

    level  mode   corner  setup_worst_ps  setup_tns_ps  setup_failing  hold_worst_ps  hold_tns_ps  hold_failing  crossing_setup_ps  crossing_hold_ps
    flat   func   slow    -33.6           -750.8        136            -0.8           -0.8         1             -13.7              54.9
    flat   func   fast    168.8           0.0           0              -12.7          -49.0        17            196.1              4.5
    flat   shift  slow    412.6           0.0           0              -0.8           -0.8         1             5477.3             54.9
    flat   shift  fast    604.2           0.0           0              -12.7          -49.0        17            5687.1             4.5

    inputs: /var/cache/manganite-build/signoff/rob_bank, /var/cache/manganite-build/signoff/rob_release, /var/cache/manganite-build/signoff/rob
    MISS: func slow setup -33.6 ps at 136 endpoints
    MISS: func slow hold -0.8 ps at 1 endpoints
    MISS: func fast hold -12.7 ps at 17 endpoints
    MISS: shift slow hold -0.8 ps at 1 endpoints
    MISS: shift fast hold -12.7 ps at 17 endpoints
    flat timing: MISS

Against the top of aa553fc (below), flat setup went from -39.1 to -33.6 ps and the boundary
crossings' setup from -39.1 to -13.7 ps; hold at SS from -32.7 to -0.8 ps. The worst
boundary pair of the clock report is -64.9 ps from the top's registers to bank 1 at SS
(-66.4 ps at aa553fc). The top's keep-out holds 14 wire shapes, though no cell.

The typical corner, run alone afterwards on the same inputs with the scripts of this commit
(``scripts/flat_timing.tcl --corners typical`` and ``scripts/clock_report.tcl --corners
typical``), from which both take all three corners by default::

    level  mode   corner   setup_worst_ps  setup_tns_ps  setup_failing  hold_worst_ps  hold_tns_ps  hold_failing  crossing_setup_ps  crossing_hold_ps
    flat   func   typical  104.1           0.0           0              2.2            0.0          0             120.3              25.0
    flat   shift  typical  536.8           0.0           0              2.2            0.0          0             5611.3             25.0
    flat timing: PASS

The clock report at the typical corner misses on every bank boundary from the top (worst
-54.2 ps, the crossbar's bank 1 valid register to bank 1's arrival register) and from each
bank to the top's credit counters (up to 76.9 ps, three pairs each).

``make signoff``, the whole target, took 16,088 s (4 h 28 min) of wall time on this machine
(15 cores), ``make -j3`` with each level's sign-off run started as soon as its GDS existed.
Experiments in build folders of their own (4 to 10 threads) ran beside it for much of its last
three and a half hours, so the figure is an upper bound for the same machine alone.

Earlier runs
------------

``make signoff-checks`` on the final databases of the bank (flow of 9ca58ab), the release
partition (flow of ef705f3) and the top (flow of aa553fc), with each level's latest
whole sign-off output (the top's of this revision), run 2026-12-23. Flat timing was run at the slow and fast corners, its default; the
typical corner was not run. The table is the script's own summary::

    check         level        figure                                                        verdict
    utilization   rob_bank     56.4% (target 53, at most 54)                                 MISS
    slvt          rob_bank     8.0% of 12,836 cells (at most 35)                             PASS
    pins          rob_bank     0 of 769 ports misplaced                                      PASS
    layers        rob_bank     highest M5 (at most M5)                                       PASS
    srams         rob_bank     7 SRAMs, 3 facing pairs                                       PASS
    chains        rob_bank     3 chains, 957 to 958 flip-flops                               PASS
    utilization   rob_release  53.6% (target 50, at most 51)                                 MISS
    revision-b    rob_release  58.7% (at most 56)                                            MISS
    slvt          rob_release  16.6% of 48,529 cells (at most 35)                            PASS
    pins          rob_release  0 of 914 ports misplaced                                      PASS
    layers        rob_release  highest M6 (at most M6)                                       PASS
    srams         rob_release  1 SRAM                                                        PASS
    chains        rob_release  8 chains, 900 to 901 flip-flops                               PASS
    slvt          rob          23.5% of 17,003 cells (at most 35)                            PASS
    channels      rob          widest 11.95 um (at most 12)                                  PASS
    keep-out      rob          0 cells, 13 shapes in (85.49, 48.00, 109.49, 72.00)           MISS
    pins          rob          0 of 1546 ports misplaced                                     PASS
    layers        rob          highest M7 (at most M7)                                       PASS
    partitions    rob          5 partitions                                                  PASS
    chains        rob          24 chains, 861 to 862 flip-flops                              PASS
    scan-shift    rob_bank     3 chains, 2048 cycles, 12 s                                   PASS
    scan-shift    rob_release  8 chains, 1934 cycles, 54 s                                   PASS
    scan-shift    rob          24 chains, 2048 cycles, 172 s                                 PASS
    xcheck        rob          0 unknown samples in 234 cycles                               PASS
    flat-timing   all          func slow setup -39.1 ps at 106 endpoints, and 4 more         MISS
    clock-report  all          top to u_bank0 at slow, -66.4 ps between u_crossbar.g_ban...  MISS
    ir-cells      all          ir-cells: worst cell drop VDD 0.68%, VSS 0.86% (at most 1...  PASS

    Not passed:
      rob_bank utilization: utilization 56.4% is above the ceiling of 54.0% in revision A
      rob_release utilization: utilization 53.6% is above the ceiling of 51.0% in revision A
      rob_release revision-b: revision B would fill the narrowed core to 58.7%, above 56%
      rob keep-out: 13 shapes lie in the keep-out, for example wire of _01046_ on M2, wire of _01046_ on M2/M3, wire of _01046_ on M3, wire of _01104_ on M6/M7
      flat-timing all: func slow setup -39.1 ps at 106 endpoints, and 4 more (log /work/main/build/checks/logs/flat-timing.log)
      clock-report all: top to u_bank0 at slow, -66.4 ps between u_crossbar.g_bank[0].valid_q$_SDFF_PN0_/CLK and u_bank0/u_queue.arrival_q$_SDFF_PN0_/CLK, and 31 more (log /work/main/build/checks/logs/clock-report.log)

    27 checks: 21 PASS, 6 MISS, 0 ERROR

Flat timing across the hierarchy, from the same run (every level's final netlist and sign-off
parasitics, read flat)::

    level  mode   corner  setup_worst_ps  setup_tns_ps  setup_failing  hold_worst_ps  hold_tns_ps  hold_failing  crossing_setup_ps  crossing_hold_ps
    flat   func   slow    -39.1           -843.1        106            -32.7          -164.1       11            -39.1              21.4
    flat   func   fast    179.9           0.0           0              -7.3           -173.1       75            179.9              1.1
    flat   shift  slow    418.8           0.0           0              -32.7          -164.1       11            5451.9             21.4
    flat   shift  fast    612.1           0.0           0              -7.3           -173.1       75            5670.9             1.1

    inputs: /var/cache/manganite-build/signoff/rob_bank, /var/cache/manganite-build/signoff/rob_release, /var/cache/manganite-build/signoff/rob
    MISS: func slow setup -39.1 ps at 106 endpoints
    MISS: func slow hold -32.7 ps at 11 endpoints
    MISS: func fast hold -7.3 ps at 75 endpoints
    MISS: shift slow hold -32.7 ps at 11 endpoints
    MISS: shift fast hold -7.3 ps at 75 endpoints
    flat timing: MISS

The same checks on the top of ef705f3 (its sign-off run of d5a0191), the same day: 21 PASS and
6 MISS, the same six; flat timing func slow setup -62.6 ps (116 endpoints, -34.5 ps on the
boundary crossings), func fast hold -7.7 ps (74 endpoints), clock report worst -100.5 ps
between the crossbar's bank 0 registers and bank 0's queue, the top's own cells at most 0.71%
of static drop.

Before them, on the top of 235ebc7 (2026-12-22): 20 PASS and 6 MISS, flat timing func slow
setup -226.4 ps (186 endpoints, -72.3 ps on the boundary crossings) and func fast hold
-88.7 ps (539 endpoints).

Checks on the top of 1ee5f84 (partitions of a70c712)
----------------------------------------------------

``make signoff-checks`` after the top's whole sign-off run at 1ee5f84; the summary as written
(``build/checks/summary.txt``):

::

    check         level        figure                                                        verdict
    utilization   rob_bank     56.4% (target 53, at most 54)                                 MISS
    slvt          rob_bank     8.0% of 12,836 cells (at most 35)                             PASS
    pins          rob_bank     0 of 769 ports misplaced                                      PASS
    layers        rob_bank     highest M5 (at most M5)                                       PASS
    srams         rob_bank     7 SRAMs, 3 facing pairs                                       PASS
    chains        rob_bank     3 chains, 957 to 958 flip-flops                               PASS
    utilization   rob_release  53.7% (target 50, at most 51)                                 MISS
    revision-b    rob_release  58.8% (at most 56)                                            MISS
    slvt          rob_release  16.7% of 48,668 cells (at most 35)                            PASS
    pins          rob_release  0 of 914 ports misplaced                                      PASS
    layers        rob_release  highest M6 (at most M6)                                       PASS
    srams         rob_release  1 SRAM                                                        PASS
    chains        rob_release  8 chains, 900 to 901 flip-flops                               PASS
    slvt          rob          23.6% of 17,227 cells (at most 35)                            PASS
    channels      rob          widest 11.95 um (at most 12)                                  PASS
    keep-out      rob          0 cells, 10 shapes in (85.49, 48.00, 109.49, 72.00)           MISS
    pins          rob          0 of 1546 ports misplaced                                     PASS
    layers        rob          highest M7 (at most M7)                                       PASS
    partitions    rob          5 partitions                                                  PASS
    chains        rob          24 chains, 861 to 862 flip-flops                              PASS
    scan-shift    rob_bank     3 chains, 2048 cycles, 8 s                                    PASS
    scan-shift    rob_release  8 chains, 1934 cycles, 46 s                                   PASS
    scan-shift    rob          24 chains, 2048 cycles, 212 s                                 PASS
    xcheck        rob          0 unknown samples in 234 cycles                               PASS
    flat-timing   all          func slow setup -35.8 ps at 94 endpoints, and 4 more          MISS
    clock-report  all          top to u_bank0 at slow, -90.0 ps between reset_n_pipe$_DF...  MISS
    ir-cells      all          ir-cells: worst cell drop VDD 0.71%, VSS 0.65% (at most 1...  PASS
    
    Not passed:
      rob_bank utilization: utilization 56.4% is above the ceiling of 54.0% in revision A
      rob_release utilization: utilization 53.7% is above the ceiling of 51.0% in revision A
      rob_release revision-b: revision B would fill the narrowed core to 58.8%, above 56%
      rob keep-out: 10 shapes lie in the keep-out, for example wire of _00462_ on M4/M5, wire of _01162_ on M4/M5, wire of _01199_ on M4/M5, wire of _01749_ on M2/M3
      flat-timing all: func slow setup -35.8 ps at 94 endpoints, and 4 more (log /work/main/build/checks/logs/flat-timing.log)
      clock-report all: top to u_bank0 at slow, -90.0 ps between reset_n_pipe$_DFF_P_/CLK and u_bank0/reset_n_q$_DFF_P_/CLK, and 39 more (log /work/main/build/checks/logs/clock-report.log)
    
    27 checks: 21 PASS, 6 MISS, 0 ERROR
