# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_route.png" alt="Routed top level" width="360">

The picture is the first routed top level (flow of 235ebc7): the four banks at the corners of the west and east
columns, the crossbar region between them with the monitor keep-out, and the release partition along the east edge.
The top's M6 and M7 wires cover the west banks and the east banks' west halves.

## Targets and results

Figures are from the whole sign-off runs (`signoff run signoff/LEVEL.toml --record`), with their figures in
`runs/signoff.csv`: the partitions' databases come from the flow at commit 9ca58ab and the top's from 235ebc7, all built
on a clean build folder, and the partitions were judged again at da1118f with the same figures. The flow at a739ff2
rebuilt the partitions' changed stages byte for byte the same. It takes the top through global route (477 overflow
against 27,937) and six detailed-route iterations, which end at 65,024 violations, but not yet through its ECO, GDS and
sign-off, so the top's figures below are still those of 235ebc7 (`runs/top_route.rst`). Sign-off times the
layout at SS 0.63 V 100 C for setup and at SS, TT and FF for hold, with its own extraction. Figures that rest on the
SRAM's typical-only view are estimates. Nothing is signed off: the verdicts are SIGNOFF OPEN for `rob_bank` (gatesim,
routing, LVS) and `rob_release` (slack), and SIGNOFF OPEN for `rob` at d2efabb (gatesim, routing, IR, DRC, LVS, slack,
clocks, electrical, levels), with every miss in `signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.1 ps, release -27.5 ps (148 endpoints), top -264.7 ps (50 endpoints) | sign-off `slack`, 9ca58ab; top 235ebc7 |
| Hold | met at SS, TT and FF | bank +2.4 ps, release -4.5 ps at SS on 19 input-port paths, top -88.7 ps at FF (509 endpoints) | sign-off `slack`, 9ca58ab; top 235ebc7 |
| Routing and DRC | clean | bank 14 router violations at the tag SRAM's edges (DRC deck passes, LVS finds their one short), release clean, top 60,773 router violations after six iterations from an overflowed global route (235ebc7); with the global route at 477 overflow (a739ff2) the top's detailed route still stalls, at 65,024 after six iterations | sign-off `routing`, `drc`, `lvs` |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 14 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 8.0%, release 16.7% after the ECO's swaps | flow reports, 9ca58ab |
| Utilization (core area) | banks 53%, release 50% | bank 56.4%, release 53.6% (58.6% over revision B's core, against 56%), macros and taps counted, fill not; both miss, since the clock tree and hold repair added 3 to 4 points after placement | `scripts/check_floorplan.py` on the final databases (`make signoff-checks`) |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.95 um read-return channel | `scripts/check_floorplan.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at both partitions; at the top it reads 5.4% at the banks' one-node loads (a `tool:` row) and 0.70% at the top's own cells (`make ir-cells`) | 9ca58ab; top 235ebc7 |
| Mutants | 26 of 30, 14 of 20 | pass at both partitions | sign-off `mutants`, 9ca58ab |
| Coverage | 90% lines and branches | passes at both partitions | sign-off `coverage`, 9ca58ab |

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16 and S1 to S4, the two Murphi
ordering models, the reference model and testbench (fifteen runs, all passing), RTL of every level at full size, the
constraints of every level in modes `func` and `shift`, the flow of every level from synthesis to GDS and hand-off views
(LEF, Liberty at SS, TT and FF written one corner a session, netlist, SPEF), the scan shift simulation through all 24
chains, the four-state check after reset, and the whole sign-off runs of both partitions.

The RTL is frozen at commit f24e68c. Its last change only delays when the crossbar's simulation checks start
(`runs/gatesim_reset.rst`); the synthesized logic did not change.

Open (issue 3 is open):

- No level signs off. The open items stand in `signoff/pending`, each with its figure.
- The release partition misses setup by 27.5 ps at the link SRAM's write data (148 endpoints). The fix is a change to
  the link write buffer, which the freeze now excludes, or a later SRAM clock there. A same-edge bypass was tried and
  failed the bench (`runs/release_route.rst`). Hold misses by 4.5 ps at SS on 19 input-port paths.
- The bank's detailed route leaves 14 violations at the tag SRAM's edges, one of them a short that LVS reports
  (`runs/bank_route.rst`).
- The top does not route yet. The global router had counted only half of M6's tracks over the banks, a fat-via
  derate that it applies over any obstruction of the layer below. With the bank abstract's M5 obstruction cut along
  the router's cells for the top, and the engine port buffers moved next to their loads, the overflow fell from
  27,937 to 477 (`runs/top_route.rst`). Detailed routing still stalls (65,024 violations after six iterations), two
  thirds of them on M2 to M4 in the 12 um channel between the west bank rows, where some 2,000 top cells sit between
  the banks' pins. Channels kept free of cells are the next step. Hold repair on the engine inputs puts its
  buffers on the wires over the west bank, and costs 244 ps of setup at global route.
- The top's sign-off run reads 5.4% of static drop at the banks against 1.5%. That figure is a fault of the check,
  which loads each partition's power at one node in its middle (`signoff/pending`, a `tool:` row). The top's own
  cells read at most 0.70% in the same run (`make ir-cells`).
- Flat timing across the hierarchy (`runs/signoff_checks.rst`) misses setup by 226.4 ps at SS and hold by 88.7 ps at
  FF, and 72.3 ps of setup on the paths that cross a partition boundary. It was run at the slow and fast corners, its
  default, and not at the typical one.
- Partition utilization after routing misses its targets: bank 56.4% against 53%, release 53.6% against 51%, which
  would give 58.6% in revision B against 56%.
- Gate-level simulation with the bank netlists fails four runs on the release partition's free-slot check. The bank
  netlists are not at fault: the RTL fails the same runs from the same register start. A link error that the bench
  injects names a slot whose completion bit has no reset and starts at 1, and the slot is freed twice, which the
  interface allows after an uncorrectable link error. The RTL check is stricter than the interface, and the fix
  changes the frozen release netlist, so it waits (`runs/gatesim_reset.rst`).
- `make signoff` has not been run from a clean checkout in one go, so its wall time is not measured. The stages of the
  runs recorded here took about 1 h 50 min for the bank, 1 h 20 min for the release partition and 1 h 35 min for the top from synthesis to GDS, and 10, 16 and about 20 minutes for their sign-off runs, so about 5.5 hours in one go.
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
| `make signoff` | `make final`, the whole sign-off run at every level, then the project's own checks (`make signoff-checks`) |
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
