# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_route.png" alt="Routed top level" width="360">

The picture is the routed top level of the flow of aa553fc (on the partitions of ef705f3): the four banks at the corners of the west and east
columns with plain channels between the rows, the crossbar region between the columns with the monitor keep-out, and
the release partition along the east edge. The top's M6 and M7 wires cover the banks.

## Targets and results

Figures are from the whole sign-off runs (`signoff run signoff/LEVEL.toml --record`), with their figures in
`runs/signoff.csv`. The partitions' databases come from the flow of 0559e3c (the release partition's repairing ECO
routes every signal net again, the ECO reads parasitics ahead of the SDC, and Vt swaps aim 5 ps above zero), each
judged by a whole run at that commit. The top's come from the flow of aa553fc (read-return merge gates at their pins, channel mouths narrowed
for the global router), judged by a whole run at this revision (`runs/top_route.rst`). Sign-off times the layout at SS
0.63 V 100 C for setup and at SS, TT and FF for hold, with its own extraction. Figures that rest on the SRAM's
typical-only view are estimates. Nothing is signed off: the verdicts are SIGNOFF OPEN for `rob_bank` (gatesim, routing,
LVS), SIGNOFF OPEN for `rob_release` (slack, electrical: one pin), and SIGNOFF OPEN for `rob` (gatesim, routing, IR, DRC, LVS,
slack, clocks, electrical, levels), with every miss in `signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.1 ps, release -23.7 ps (132 endpoints, the link SRAM's read data), top -42.2 ps (6 endpoints, an engine valid into its skid buffer's clock gate) | sign-off `slack`: partitions 0559e3c, top aa553fc |
| Hold | met at SS, TT and FF | bank +2.4 ps, release +1.1 ps, top -25.0 ps at SS and -14.1 ps at FF (engine port 0's inputs) | sign-off `slack`: partitions 0559e3c, top aa553fc |
| Routing and DRC | clean | bank 14 router violations at the tag SRAM's edges (DRC deck passes, LVS finds their one short), release clean, top 4,289 router violations after twelve iterations (8,905 at ef705f3), 646 deck markers in 120 windows, 81 shorts | sign-off `routing`, `drc`, `lvs`: partitions 0559e3c, top aa553fc |
| Slew and capacitance | Liberty's limits | bank passes, release one pin over the slew limit (0.329 ns against 0.32 ns; 77 with the Vt-only ECO of ef705f3), top 1,227 pins at SS and one over its capacitance limit | sign-off `electrical`: partitions 0559e3c, top aa553fc |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 14 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 8.0%, release 16.7% after the ECO's swaps | `scripts/check_floorplan.py` on the final databases of 0559e3c |
| Utilization (core area) | banks 53%, release 50% | bank 56.4%, release 53.7% (58.7% over revision B's core, against 56%), macros and taps counted, fill not; both miss, since the clock tree and hold repair added 3 to 4 points after placement | `scripts/check_floorplan.py` on the final databases of 0559e3c (`make layout-check`) |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.95 um read-return channel; since ef705f3 the channels between the bank rows have no rows, and the check fails any cell in them | `scripts/check_floorplan.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at both partitions; at the top it reads 5.37% at the banks' one-node loads (a `tool:` row, tried again on signoff 1.6d) and at most 0.86% at the top's own cells (`make ir-cells`) | 9ca58ab; top aa553fc |
| Mutants | 26 of 30, 14 of 20 | pass at both partitions | sign-off `mutants`, 9ca58ab |
| Coverage | 90% lines and branches | passes at both partitions | sign-off `coverage`, 9ca58ab |

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16 and S1 to S4, the two Murphi
ordering models, the reference model and testbench (fifteen runs, all passing), RTL of every level at full size, the
constraints of every level in modes `func` and `shift`, the flow of every level from synthesis to GDS and hand-off views
(LEF, Liberty at SS, TT and FF written one corner a session, netlist, SPEF), the scan shift simulation through all 24
chains, the four-state check after reset, the whole sign-off runs of every level in both modes (the
partitions' on the flow of 0559e3c, the top's on the flow of aa553fc), flat timing across the hierarchy and the
project's own checks (`runs/signoff_checks.rst`).

The RTL is frozen at commit f24e68c. Its last change only delays when the crossbar's simulation checks start
(`runs/gatesim_reset.rst`); the synthesized logic did not change.

Open (issue 3 is open):

- No level signs off. The open items stand in `signoff/pending`, each with its figure.
- The release partition misses setup by 23.7 ps (132 endpoints) from the link SRAM's read data, with every cell on the
  worst path SLVT already, and one pin is over the slew limit by 9 ps. Its repairing ECO now routes every signal net
  again from the repair's guides (0 violations after seven iterations), which took hold from -4.4 ps at FF to +1.1 ps
  and the slew misses from 77 to one (`runs/release_route.rst`). A change to the link write buffer or the lookup, which
  the freeze excludes, remains the fix for the read path.
- The bank's detailed route leaves 14 violations at the tag SRAM's edges, one of them a short that LVS reports
  (`runs/bank_route.rst`).
- The top does not route clean yet. With the read return's merge gates at their release pins and the channel mouths
  narrowed for the global router (aa553fc), twelve detailed-route iterations leave 4,289 violations (8,905 at
  ef705f3) and the read-return channel is clean; the rest crowd the keep-out's corners, which the M6 wires of engine
  ports 0 and 1 meet, and the crossbar region south and north of it (`runs/top_route.rst`). The read pins of each bank
  row (768 within 19 um) also leave their channel through a mouth of about 740 horizontal tracks, so they rely on M7
  over the banks. The top's sign-off misses setup by 42.2 ps (an engine valid into its skid buffer's clock gate, which
  is clocked 209 ps before the register that the port budget counts from), hold by 25.0 ps at SS and 14.1 ps at FF
  (engine port 0's inputs), slew at 1,227 pins, port-register skew (62.9 ps) and clock slew at 135 pins, and has
  81 shorts and 646 deck markers, all from the unconverged route and its Vt-only ECO. Pins of ports 0 and 1 kept clear
  of the keep-out's height were tried in a build folder and left about as many violations after three iterations.
  Since 0559e3c the top's floorplan keeps a halo of 2.16 um free of rows on the keep-out's three open sides, where about
  2,870 of the route's violations lay. On the partitions of 0559e3c the top was taken only through global route, with
  that halo and larger repair margins (`runs/top_route.rst`): hold repair then put delay chains on engine port 0's nets
  ahead of their west-column buffers, and setup fell to -177.5 ps, so the margins were not kept and the route was
  stopped. The cause is the clock: engine port 0's skid registers sit behind their clock gate and three buffer levels,
  86 ps after the register that the port budget counts from at FF. With the global route's hold repair kept off the
  port nets (a build folder of its own), setup still read -201.9 ps, from the clock tree stage's delay cells on those
  nets, so the fix belongs in the tree: a clock gate for each leaf cluster of the skid registers, which would also
  clock the gate of the -42.2 ps path later. The top of this commit has therefore not been routed; its sign-off
  figures above stay those of aa553fc, on the older partitions.
- The top's sign-off run reads 5.37% of static drop at the banks against 1.5%. That figure is a fault of the check,
  which loads each partition's power at one node in its middle (`signoff/pending`, a `tool:` row, tried again on
  signoff 1.6d with the same result). The top's own cells read at most 0.86% in the same run (`make ir-cells`).
- Flat timing across the hierarchy (`runs/signoff_checks.rst`, top of aa553fc) misses setup by 39.1 ps at SS (106
  endpoints, the worst on a boundary crossing) and hold by 32.7 ps at SS and 7.3 ps at FF; the clock report's worst
  boundary is 66.4 ps between the crossbar's bank 0 registers and bank 0. It was run at the slow and fast corners, its
  default, and not at the typical one. Before the partitions were fed by their insertion from the pin (235ebc7) it
  read -226.4 ps.
- The top's keep-out holds 13 wire shapes of the unconverged route (`make signoff-checks`).
- Partition utilization after routing misses its targets: bank 56.4% against 53%, release 53.7% against 51%, which
  would give 58.7% in revision B against 56%.
- Gate-level simulation with the bank netlists fails four runs on the release partition's free-slot check. The bank
  netlists are not at fault: the RTL fails the same runs from the same register start. A link error that the bench
  injects names a slot whose completion bit has no reset and starts at 1, and the slot is freed twice, which the
  interface allows after an uncorrectable link error. The RTL check is stricter than the interface, and the fix
  changes the frozen release netlist, so it waits (`runs/gatesim_reset.rst`).
- `make signoff` has not been run from a clean checkout in one go, so its wall time is not measured. The stages of the
  runs recorded here took about 1 h 50 min for the bank and 1 h 20 min for the release partition from synthesis to GDS;
  the top took about 1 h 40 min from its global placement to GDS at aa553fc (detailed route 71 minutes on 14 threads). The whole
  sign-off runs took about 10, 16 and 56 minutes (the top's mutants alone 52). Added up, about 6.5 hours in one go.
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
