# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_route.png" alt="Routed top level" width="360">

The picture is the routed top level of the run at a70c712: the four banks at the corners of the west and east
columns with plain channels between the rows, the crossbar region between the columns with the monitor keep-out and its
halo, and the release partition along the east edge. The top's M6 and M7 wires cover the banks.

## Targets and results

Figures are from the whole sign-off runs with `--record` of the flow at a70c712, run on 2026-12-24 (figures in
`runs/signoff.csv`). `make -j3 signoff` last rebuilt every level from an empty build folder at 1b701fb, in 4 h 28 min
(`runs/signoff_checks.rst`); this run redid the partitions from their clock tree stage (only their ECOs changed) and the
top from its floorplan, then the top's sign-off and `make signoff-checks` (3 h 37 min for the top and the checks).
It is the first run with the top's clock gates split (9350715), the release ECO's sizing (3f8898a), the top's global
route without capacity underflow and the Vt ECO's gate and hold passes. After it, the landing commit takes the slot
and corner areas back out of the top's global route (judged by an experiment, `runs/top_route.rst`); that flow has not
been run through detailed route. Sign-off times the layout at SS
0.63 V 100 C for setup and at SS, TT and FF for hold, with its own extraction. Figures that rest on the SRAM's
typical-only view are estimates. Nothing is signed off: the verdicts are SIGNOFF OPEN for `rob_bank` (gatesim, routing,
LVS), SIGNOFF OPEN for `rob_release` (slack, electrical: two pins), and SIGNOFF OPEN for `rob` (gatesim, routing, IR,
DRC, LVS, slack, clocks, electrical, levels), with every miss in `signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.1 ps, release -21.4 ps (75 endpoints, the link SRAM's read data), top -24.1 ps (6 endpoints, `egr_ready` into the release partition, whose registers come 42 ps before the top's mean) | sign-off `slack`, a70c712 |
| Hold | met at SS, TT and FF | bank +2.4 ps, release +1.8 ps, top +2.7 ps at SS, -1.3 ps at TT and -3.1 ps at FF (6 scan inputs of port 3's skid registers) | sign-off `slack`, a70c712 |
| Routing and DRC | clean | bank 14 router violations at the tag SRAM's edges (DRC deck passes, LVS finds their one short), release clean, top 4,526 router violations after twelve iterations (2,824 at 1b701fb), 695 deck markers on 13 rules, 140 shorts | sign-off `routing`, `drc`, `lvs`, a70c712 |
| Slew and capacitance | Liberty's limits | bank passes, release two pins over the slew limit (0.335 and 0.331 ns against 0.32 ns), top 1,420 pins at SS and 4 over the capacitance limit | sign-off `electrical`, a70c712 |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 14 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 8.0%, release 16.7%, top 23.5% after the ECOs' swaps | `scripts/check_floorplan.py` on the final databases of a70c712 |
| Utilization (core area) | banks 53%, release 50% | bank 56.4%, release 53.7% (58.8% over revision B's core, against 56%), macros and taps counted, fill not; both miss, since the clock tree and hold repair added 3 to 4 points after placement | `scripts/check_floorplan.py` on the final databases of a70c712 (`make signoff-checks`) |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.95 um read-return channel; since ef705f3 the channels between the bank rows have no rows, and the check fails any cell in them | `scripts/check_floorplan.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at both partitions; at the top it reads 5.37% at the banks' one-node loads (a `tool:` row, tried again at a70c712) and at most 0.62% at the top's own cells (`make ir-cells`) | a70c712 |
| Mutants | 26 of 30, 14 of 20 | pass at every level | sign-off `mutants`, a70c712 |
| Coverage | 90% lines and branches | passes at every level (100% lines and branches at the top) | sign-off `coverage`, a70c712 |

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16 and S1 to S4, the two Murphi
ordering models, the reference model and testbench (fifteen runs, all passing), RTL of every level at full size, the
constraints of every level in modes `func` and `shift`, the flow of every level from synthesis to GDS and hand-off views
(LEF, Liberty at SS, TT and FF written one corner a session, netlist, SPEF), the scan shift simulation through all 24
chains, the four-state check after reset, the whole sign-off runs of every level in both modes, flat timing across the
hierarchy and the project's own checks, all run by `make signoff` from an empty build folder at 1b701fb, which took
4 h 28 min of wall time (`runs/signoff_checks.rst`).

The RTL is frozen at commit f24e68c. Its last change only delays when the crossbar's simulation checks start
(`runs/gatesim_reset.rst`); the synthesized logic did not change.

Open (issue 3 is open):

- No level signs off. The open items stand in `signoff/pending`, each with its figure.
- The release partition misses setup by 21.4 ps (75 endpoints, -315.1 ps in all; 132 endpoints before the ECO's
  sizing) from the link SRAM's read data, with every cell on the worst path SLVT already, and two pins are over the
  slew limit by up to 15 ps. The read clock cannot come earlier, since the read address has 0.06 ps to spare. A change
  to the link write buffer or the lookup, which the freeze excludes, remains the fix (`runs/release_route.rst`).
- The bank's detailed route leaves 14 violations at the tag SRAM's edges, one of them a short that LVS reports. A
  routing halo of 0.2 um added after global route made it worse (389 against 174 after eleven iterations) and was not
  kept (`runs/bank_route.rst`). The macro's LEF leaves 0.1 um of M4 free along both its edges, and the violations
  lie in those strips; an obstruction over the strip on its side without pins, from the floorplan, has not been tried.
- The top does not route clean, and its route got worse at a70c712: twelve iterations leave 4,526 violations (2,824 at
  1b701fb), 695 deck markers and 140 shorts, and 12 wire shapes lie in the keep-out. Its timing got better: setup
  -24.1 ps (-37.5 ps), hold -3.1 ps at FF (-12.7 ps), port-register skew 61.4 ps (83.1 ps against 45.5 ps), clock
  slew at 7 pins (83), slew at 1,420 pins at SS (`runs/top_route.rst`). Every top global route from aa553fc to
  1b701fb had underflowed: a region adjustment beside a partition's pin edge made the router count M2 to M4 at up to 29
  times their tracks. The stage now keeps its areas one routing cell clear of the partitions, and
  `scripts/check_groute.py` fails any global route that underflows. The run at a70c712 also closed the slot between
  bank 2 and the keep-out and halved the tracks at the keep-out's north corners, and its route started at 33,859
  violations (24,709 at 1b701fb). On its clock tree database, with the global route on one thread and three detailed
  route iterations on four, the mouths alone read 29,191, 14,688 and 14,654 against 28,989, 14,501 and 15,169 for the
  old stage. The slot and corners were not run in that setting, so that they cost the route rests on runs of other
  thread counts and on where the violations lie (277 in one square micron above the keep-out's corner). The landing
  commit takes them back out; that flow has not been routed in full yet.
- A repairing ECO at the top, with new buffers for slew and hold, made its route start at 41,938 violations in an
  experiment, so the top's ECO swaps threshold voltages only: setup, clock gates whose enable misses setup, and the data
  cells of hold misses (`runs/top_route.rst`). The slew misses stay until a route that keeps the untouched wires.
- The top's sign-off run reads 5.37% of static drop at the banks against 1.5%. That figure is a fault of the check,
  which loads each partition's power at one node in its middle (`signoff/pending`, a `tool:` row, tried again at
  a70c712 with the same result). The top's own cells read at most 0.62% in the same run (`make ir-cells`).
- Flat timing across the hierarchy (`runs/top_route.rst`, a70c712) misses setup by 33.0 ps at SS (83 endpoints, the
  worst a boundary crossing) and hold by 3.2 ps at SS, 1.3 ps at TT and 3.1 ps at FF; the clock report's worst boundary
  is -52.5 ps between the top's registers and bank 0. Typical-corner setup passes (+72.0 ps).
- Partition utilization after routing misses its targets: bank 56.4% against 53%, release 53.7% against 51%, which
  would give 58.8% in revision B against 56%.
- Gate-level simulation with the bank netlists fails four runs on the release partition's free-slot check. The bank
  netlists are not at fault: the RTL fails the same runs from the same register start. A link error that the bench
  injects names a slot whose completion bit has no reset and starts at 1, and the slot is freed twice, which the
  interface allows after an uncorrectable link error. The RTL check is stricter than the interface, and the fix
  changes the frozen release netlist, so it waits (`runs/gatesim_reset.rst`).
- `make signoff` took 4 h 28 min at 1b701fb, with experiments running beside it, so that figure is an upper bound.
- After an uncorrectable link error the release partition's free-slot assertion can stop an RTL simulation, because
  the interface lets a broken list free a slot twice until the next reset.
- The bank's mutant 103 (the control decode's corrected flag on an all-ones syndrome) survives: no flip of one or two
  bits gives that syndrome, and every tag word is rewritten from its corrected value, so no port stimulus reaches it.
- The slot-life Murphi model is explored to 16 steps only and does not reach slot reuse (R11); `doc/ordering_models.rst`
  says what each model leaves out.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off and whose
SIGNOFF PASS alone counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog, KLayout for the layout pictures, and Debian's `rumur` for `make model`.

Where the command itself cannot judge the design, the item stays open in `signoff/pending` with a reason that starts
with `tool:`, and the project's smallest own check stands in. One item is open so: the top's static drop, where the
check loads each hardened partition at one node, and `scripts/ir_cells.py` reads the top's own cells instead.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): `signoff --only lock,design,bench,mutants` at every level, the bank flow through global placement, `signoff --early` at every level, `scripts/check_floorplan.py` and the four-state check and the IR cell check, each with its bad cases |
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
