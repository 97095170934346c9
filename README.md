# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_place.png" alt="Placed top level" width="360">

The picture is the placed top level (commit 306af2d): the four banks at the corners of the west and east columns,
the crossbar region between them with the monitor keep-out, and the release partition along the east edge.

## Targets and results

Figures are from the flow and checks named in each row, at the commit given. Timing is at placement with ideal clocks,
so it is an estimate, and so is every figure that rests on the SRAM's typical-only view. Nothing is signed off yet.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk | 909 ps at SS 0.63 V 100 C, 5% OCV, 27/8 ps uncertainty | worst setup slack at placement: bank +47.4 ps, release -28.9 ps (TNS -167 ps), top +70.2 ps | `make place` in a clean clone, 306af2d; `runs/runs.rst` |
| Hold at FF | met | not measured: no clock tree yet | |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | written in `constraints/rob.sdc`; `signoff --early` sdc, constrained, exceptions pass at every level | CI, d9d0d2f |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload`, 306af2d |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain`, 306af2d |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate`, 306af2d |
| Head latency | at most 20 cycles | 14 | bench `test=latency`, 306af2d |
| SLVT share | at most 35% of cells per level | bank 9.3%, release 15.4%, top 25.1% | `make place`, 306af2d |
| Utilization (core area) | banks 53%, release 50% (at most about 51% so that revision B stays within 56%) | bank 53.0%, release 49.9% (54.6% over revision B's core) | `make place` and `scripts/check_floorplan.py`, 306af2d |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.95 um read-return channel | `scripts/check_floorplan.py`, 306af2d |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by `scripts/check_floorplan.py` | 306af2d |
| Static IR drop | 3% per rail, 1.5% per level | not measured yet | |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, release 30 and 20, bank 30 and 19 (one survivor no port can reach) | `signoff --only mutants`, 43f2f1c (bank at bcc469b) |
| Coverage | 90% lines and branches | 100% (802 of 802) and 100% (274 of 274) | `signoff --only coverage`, 43f2f1c |

Cell counts against the specification's estimates, after placement at 306af2d: bank 10,413 (19,000), release 43,866
(22,000), top 12,706 (12,000), taps excluded. The bank is smaller and the release larger than planned, and the floorplan
was sized from the measured areas (`runs/floorplan_sizing.rst`).

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16 and S1 to S4, the two Murphi
ordering models, the reference model and testbench (twelve runs, all passing), RTL of every level at full size, the
constraints of every level in modes `func` and `shift`, the flow of every level through placement, the scan shift
simulation through all 24 chains of the placed netlists, and the four-state check after reset.

Open: issue 3 (first pass to GDS and sign-off at every level, then RTL freeze) is in progress, and the RTL is not
frozen. Figures below are from the flow at commit 37b8175 (RTL of 8c26a18), on the flow's own extraction at SS for
setup and FF for hold, and no whole `signoff` run of that flow exists yet.

| Level, stage | Setup WNS, TNS | Hold at FF | Other |
|---|---|---|---|
| Bank, clock tree | +10.2 ps, 0 | +3.0 ps | flip-flop clock 205 to 250 ps at SS, 1,435 hold buffers |
| Bank, global route | +0.1 ps, 0 | +5.0 ps | 0 overflow, SRAM channel use 49 to 60% |
| Bank, detailed route | -36.3 ps, -779 ps | +1.1 ps | 14 DRC violations after 30 iterations, at the tag SRAM's top corners |
| Release, clock tree | -8.4 ps, -390 ps | +2.3 ps | 2,300 hold buffers |
| Release, global route | -12.7 ps, -94 ps | +5.0 ps | 0 overflow |
| Release, detailed route | -59.8 ps, -10,298 ps | -1.9 ps | 0 DRC violations |

- The ECO stage (`flow/scripts/eco.tcl`) does not yet produce a clean routed database. Vt swaps alone took the bank
  from -36.3 to +6.5 ps and the release from -59.8 to -30.6 ps. The slew and hold repair with margins then added 578
  cells at the bank and 1,515 at the release, and the route of the touched nets stopped on DRT-1231. Routing every net
  again left 686 violations at the bank after 20 iterations and 347 at the release after 64. The stage now retries
  after taking off the wires of the cell that has no access point. Its first result (bank at 608 violations) came too
  late for this commit.
- The last whole `signoff run` of the release partition (flow of 37f0a88) failed gatesim, slack, electrical and
  record. The gatesim failures came from the crossbar's RTL assertion firing before the first reset, fixed in 8c26a18
  but not yet run again. Every other check of that run passed, LVS, DRC, IR and equivalence among them. The misses
  stand in `signoff/pending`.
- The top does not route: global route overflowed by 115,786 over the bank columns, where only M6 runs horizontally
  above the banks (`runs/top_route.rst`). The top's GDS, sign-off and flat timing wait on a floorplan change.
- The release partition's worst setup paths end at the link SRAM's write data and need the link write buffer
  restructured (`runs/release_route.rst`), so the RTL is not frozen.
- Bank utilization after routing reads 57.4% on the core against 53% at placement; the target was taken at placement.
- `make signoff` exists but its wall time has not been measured, since no run reached the top.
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

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): `signoff --only lock,design,bench,mutants` at every level, the bank flow through global placement, `signoff --early` at every level, `scripts/check_floorplan.py` and the four-state check, each with its bad cases |
| `make place` | Every level through placement; stages rerun only when their inputs' content changes |
| `make model` | The Murphi ordering models (outside CI) |
| `make signoff-quick` | `signoff --only lock,design,bench` at every level |
| `make scan-shift` | Shift patterns through every scan chain of the placed netlists (Icarus) |
| `make xcheck` | Four-state RTL simulation: no control output unknown after reset |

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
