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
so it is an estimate, and so is every figure that rests on the SRAM's typical-only view. Nothing is signed off yet:
no level has had a whole `signoff` run.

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

Open:

- The release partition places at -28.9 ps. Its P1 lookup (link SRAM data to the lookup register) is at zero slack
  and moves by 30 to 50 ps with any change to the partition, so it needs a structural fix and margin before the clock
  tree.
- Clock trees of the release partition and the top, routing, GDS, hand-off views, the full `signoff` run and flat
  timing come next. Design review R6 is not closed, because the bank routes globally only with reduced layer
  adjustments and detailed route has not converged.
- After an uncorrectable link error the release partition's free-slot assertion can stop an RTL simulation, because
  the interface lets a broken list free a slot twice until the next reset.
- The RTL assertions in `rob_crossbar` assume that a reset comes before the first clock edge, so an RTL run from random
  register contents can fire them; netlist runs carry no assertions.
- The bank's mutant 103 (the control decode's corrected flag on an all-ones syndrome) survives: no flip of one or two
  bits gives that syndrome, and every tag word is rewritten from its corrected value, so no port stimulus reaches it.
- The bank's clock tree, global route and detailed route stages exist but do not close: -110.9 ps setup and -36.1 ps
  hold after global-route repair, and detailed route did not converge (`runs/bank_route.rst`).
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
