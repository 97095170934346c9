# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_route.png" alt="Routed top level" width="360">

The picture is the routed top level of the run at 1ee5f84: the four banks at the corners of the west and east
columns with plain channels between the rows, the crossbar region between the columns with the monitor keep-out and its
halo, and the release partition along the east edge. The top's M6 and M7 wires cover the banks.

## Targets and results

Figures are from the whole sign-off runs with `--record` at 1ee5f84, run on 2026-12-24 (figures in
`runs/signoff.csv`). `make -j3 signoff` last rebuilt every level from an empty build folder at 1b701fb, in 4 h 28 min
(`runs/signoff_checks.rst`). The partitions' databases are those of the flow of a70c712; their sign-off ran again at
1ee5f84 for the changed free-slot check (`runs/gatesim_reset.rst`), whose synthesized netlist is byte for byte the
frozen one. The top was redone from its global route with the flow of 8ef4207 (channel mouths clear of the
partitions, no slot or corner areas) and from its ECO with the flow of 6d3ea1c (partition feeds slowed by Vt), then
signed off with `make signoff-checks` after it. Sign-off times the layout at SS
0.63 V 100 C for setup and at SS, TT and FF for hold, with its own extraction. Figures that rest on the SRAM's
typical-only view are estimates. Nothing is signed off: the verdicts are SIGNOFF OPEN for `rob_bank` (routing, LVS),
SIGNOFF OPEN for `rob_release` (slack, electrical: two pins), and SIGNOFF OPEN for `rob` (routing, DRC, LVS, slack,
clocks, electrical, levels), with every miss in `signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.1 ps, release -21.4 ps (75 endpoints, the link SRAM's read data), top -27.8 ps (11 endpoints, engine port 0's valid into its skid buffer's clock gates) | sign-off `slack`, 1ee5f84 |
| Hold | met at SS, TT and FF | bank +2.4 ps, release +1.8 ps, top +0.6 ps at SS, -4.7 ps at TT and -13.5 ps at FF (21 scan inputs, from port 2's out_select[3], clocked 94 ps early) | sign-off `slack`, 1ee5f84 |
| Routing and DRC | clean | bank 14 router violations at the tag SRAM's edges (DRC deck passes, LVS finds their one short), release clean, top 4,105 router violations after twelve iterations (4,526 at a70c712, 2,824 at 1b701fb), 585 deck markers, 120 shorts | sign-off `routing`, `drc`, `lvs`, 1ee5f84 |
| Slew and capacitance | Liberty's limits | bank passes, release two pins over the slew limit (0.335 and 0.331 ns against 0.32 ns), top 1,422 pins at SS, 65 at TT, 10 at FF; capacitance passes | sign-off `electrical`, 1ee5f84 |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 14 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 8.0%, release 16.7%, top 23.6% after the ECOs' swaps | `scripts/check_floorplan.py` on the final databases (top of 1ee5f84, partitions of a70c712) |
| Utilization (core area) | banks 53%, release 50% | bank 56.4%, release 53.7% (58.8% over revision B's core, against 56%), macros and taps counted, fill not; both miss, since the clock tree and hold repair added 3 to 4 points after placement | `scripts/check_floorplan.py` on the final databases of a70c712 (`make signoff-checks`) |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.95 um read-return channel; since ef705f3 the channels between the bank rows have no rows, and the check fails any cell in them | `scripts/check_floorplan.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at every level: 0.71% at the top (5.37% at a70c712, where the `tool:` row stood); `make ir-cells` reads at most 0.71% at the top's own cells | 1ee5f84 |
| Mutants | 26 of 30, 14 of 20 | pass at every level | sign-off `mutants`, 1ee5f84 |
| Coverage | 90% lines and branches | passes at every level (100% lines and branches at the top) | sign-off `coverage`, 1ee5f84 |

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16 and S1 to S4, the two Murphi
ordering models, the reference model and testbench (fifteen runs, all passing), RTL of every level at full size, the
constraints of every level in modes `func` and `shift`, the flow of every level from synthesis to GDS and hand-off views
(LEF, Liberty at SS, TT and FF written one corner a session, netlist, SPEF), the scan shift simulation through all 24
chains, the four-state check after reset, the whole sign-off runs of every level in both modes, flat timing across the
hierarchy and the project's own checks, all run by `make signoff` from an empty build folder at 1b701fb, which took
4 h 28 min of wall time (`runs/signoff_checks.rst`).

The RTL is frozen at commit f24e68c. Two later changes touch only simulation checks, and the synthesized netlists did
not change: the crossbar's checks start later, and at 1ee5f84 the release partition's free-slot check stands down
after an uncorrectable link error, as the interface allows (`runs/gatesim_reset.rst`; the release netlist is byte for
byte the frozen one). With it, gate-level simulation passes at every level.

Open (issue 3 is open):

- No level signs off. The open items stand in `signoff/pending`, each with its figure.
- The release partition misses setup by 21.4 ps (75 endpoints, -315.1 ps in all; 132 endpoints before the ECO's
  sizing) from the link SRAM's read data, with every cell on the worst path SLVT already, and two pins are over the
  slew limit by up to 15 ps. The read clock cannot come earlier, since the read address has 0.06 ps to spare. A change
  to the link write buffer or the lookup, which the freeze excludes, remains the fix (`runs/release_route.rst`).
- The top does not route clean: twelve iterations leave 4,105 violations by sign-off's count (4,526 at a70c712,
  2,824 at 1b701fb), 585 deck markers and 120 shorts, and 10 wire shapes lie in the keep-out. 817 of the router's
  4,062 lie within 10 um of the keep-out's north-west corner and about 1,100 along its north edge, where the crossbar's
  wires to banks 0 and 2 climb to M6 and M7 (`runs/top_route.rst`). Every top global route from aa553fc to 1b701fb
  had underflowed; the stage now keeps its areas one routing cell clear of the partitions, and
  `scripts/check_groute.py` fails any global route that underflows. The flow's detailed route read 29,191, 14,688 and
  14,654 violations after its first three iterations, exactly as the experiment on one and four threads had.
- Top timing at 1ee5f84: setup -27.8 ps (engine port 0's valid into its skid buffer's clock gate copies), hold -13.5
  ps at FF and -4.7 ps at TT (scan inputs fed from port 2's out_select[3], whose clock comes 94 ps before the mean),
  port-register skew 93.6 ps (61.4 ps at a70c712), 5 clock pins over 60 ps of slew at TT, and slew at 1,422 pins at SS.
  The ECO now slows each partition's clock feed by Vt until its registers are within 5 ps of the top's mean (42 ps
  early for the release partition at a70c712); on this route they came within 4 ps with 9 swaps.
- A repairing ECO at the top, with new buffers for slew and hold, made its route start at 41,938 violations in an
  experiment, so the top's ECO swaps threshold voltages only: partition feeds, setup, clock gates whose enable misses
  setup, and the data cells of hold misses (`runs/top_route.rst`). The slew misses stay until a route that keeps the
  untouched wires.
- Flat timing across the hierarchy (`make signoff-checks` at 1ee5f84) misses setup by 35.8 ps at SS (94 endpoints);
  the clock report's worst boundary is -90.0 ps between the top's reset pipeline and bank 0 at SS.
- Partition utilization after routing misses its targets: bank 56.4% against 53%, release 53.7% against 51%, which
  would give 58.8% in revision B against 56%.
- `make signoff` took 4 h 28 min at 1b701fb, with experiments running beside it, so that figure is an upper bound.
- The bank's mutant 103 (the control decode's corrected flag on an all-ones syndrome) survives: no flip of one or two
  bits gives that syndrome, and every tag word is rewritten from its corrected value, so no port stimulus reaches it.
- The slot-life Murphi model is explored to 16 steps only and does not reach slot reuse (R11); `doc/ordering_models.rst`
  says what each model leaves out.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off and whose
SIGNOFF PASS alone counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog, KLayout for the layout pictures, and Debian's `rumur` for `make model`.

Where the command itself cannot judge the design, the item stays open in `signoff/pending` with a reason that starts
with `tool:`, and the project's smallest own check stands in. No item is open so at 1ee5f84: the top's static drop,
which had read 5.37% at the banks' one-node loads up to a70c712, passed at 0.71% in the run at 1ee5f84, and its row is
gone. `scripts/ir_cells.py` (`make ir-cells`) still reads the top's own cells.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): `signoff --only lock,design,bench,coverage,mutants` at every level, the bank flow through global placement, `signoff --early` at every level, `scripts/check_floorplan.py` and the four-state check and the IR cell check, each with its bad cases |
| `make place` | Every level through placement; stages rerun only when their inputs' content changes |
| `make model` | The Murphi ordering models (outside CI) |
| `make signoff-quick` | `signoff --only lock,design,bench` at every level |
| `make scan-shift` | Shift patterns through every scan chain of the placed netlists (Icarus) |
| `make xcheck` | Four-state RTL simulation: no control output unknown after reset |
| `make final` | Every level to GDS and hand-off views, partitions first |
| `make signoff` | Every level to GDS and its whole sign-off run as soon as its GDS exists (with `-j3`, the partitions' runs overlap the top's flow), then the project's own checks (`make signoff-checks`); `SIGNOFF_RECORD=--record` adds the figures to `runs/signoff.csv` |
| `make signoff-checks` | Utilization, channels, keep-out, pin sides, SLVT share, scan shift on the final netlists, the four-state check, flat timing, the clock report and the drop at the top's own cells, in one table (`build/checks/summary.txt`) |
| `make ir-cells` | Worst static drop at the top's own cells, read from the top's sign-off IR run, against 1.5% |
| `make flat-timing` | Flat timing across the hierarchy from every level's sign-off output, every mode and corner |

`build/` holds everything that is built. It may be a link to a folder elsewhere.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | the project's model of the SRAM macro |
| `tb/` | the testbench and the reference model |
| `model/` | the Murphi ordering models |
| `constraints/` | one SDC per level, for the flow and the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | locked limits and the configuration of each level |
| `designs/` | the design description of each level |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, design review and ordering models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs the project's own checks must reject |
