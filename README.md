# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_place.png" alt="Placed top level on the new floorplan" width="420">

The picture is the top level at placement, from the flow at d6fd2d9 (`runs/top_route.rst`): the four banks in two
columns with plain channels between the rows, the crossbar region between the columns with the monitor keep-out, the
read-return channel and the release partition along the east edge. The die is 318.384 by 212.22 um (67,567 um2), sized
by the cut-line budget in the specification's Floorplan section.

## Targets and results

Figures are from whole sign-off runs with `--record` (in `runs/signoff.csv`) on 2026-12-25 and 26, all three levels
rebuilt from an empty build folder by the flow's scripts at d6fd2d9, the top's ECO and final stages at a829d96 (the
same scripts but the ECO's, `runs/top_route.rst`). Sign-off times the layout at SS 0.63 V 100 C for setup and at SS,
TT and FF for hold, with its own extraction. Figures that rest on the SRAM's typical-only view are estimates.
**`rob_bank` and `rob_release` sign off: SIGNOFF PASS.** **`rob` does not sign off: SIGNOFF OPEN**, with 27 checks
passed and two open under `signoff/pending`: 13 slew pins at SS (`electrical`) and the static drop at the partitions'
one-node loads (`ir`, a `tool:` row). DRC passes on the 141 of the die's 704 windows that the deck draws.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.5 ps, release +0.3 ps (SS), +92.8 ps (TT), +124.5 ps (FF); top +15.0 / +128.6 / +184.0 ps at SS / TT / FF | sign-off `slack`; bank and release at d6fd2d9, top of a829d96 |
| Hold | met at SS, TT and FF | bank +2.2 ps, release +3.4 / +3.5 / +1.1 ps, top +5.1 / +6.5 / +2.8 ps at SS / TT / FF | sign-off `slack`, as above |
| Routing and DRC | clean | every level: routing, DRC (141 of the top's 704 windows) and LVS pass; the top's detailed route 0 violations after 8 iterations | sign-off `routing`, `drc`, `lvs`, as above |
| Slew and capacitance | Liberty's limits | bank and release pass; top 13 pins over at SS (worst 0.362 ns, the west read-return merge nets), none at TT, capacitance passes | sign-off `electrical`, as above |
| Clock | skew within sign-off's bar, clock slew at most 60 ps at TT | every level passes | sign-off `clocks`, as above |
| Die area | at most 70,000 um2 | 67,567 um2 (318.384 by 212.22 um) | sign-off `goals` at the top, `flow/scripts/sizes.tcl` |
| Top's first global route | no overflow | none | a829d96, `runs/top_route.rst`, `scripts/check_groute.py` |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 13 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 8.6%, release 19.2%, top 27.3% | `scripts/check_final.py --steps layout` on the final databases |
| Utilization (core area) | banks 53%, release 50% | bank 51.3%, release 50.0% (54.7% over revision B's core, against 56%), macros and taps counted, fill not | `scripts/check_final.py --steps layout` on the final databases |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows and in the read-return channel, no cell in them | `scripts/check_floorplan.py`, `scripts/check_top_settings.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at the bank (0.79% and 1.04%) and the release partition (0.46% and 0.47%); at the top the partitions' supply pins read 0.48% on VDD and VSS (`make ir-partitions`) and the top's own cells 1.39% and 0.80% (`make ir-cells`), while sign-off's one-node loads read 3.94% and 4.51% (`tool:` row) | sign-off `ir`, `scripts/ir_partitions.py`, `scripts/ir_cells.py`, top of a829d96 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at every level, mutant 103 caught at the bank | sign-off `mutants`, 7a41cfd and the bank's run of 7d4ef83 |
| Coverage | 90% lines and branches | passes at every level (100% lines and branches at the release partition and the top) | sign-off `coverage`, 894bb3b |

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16, S1 to S4, T1 to T5 and V1 to V9,
the two Murphi ordering models, the reference model and testbench (`make bench`, twelve runs, all passing), the bank
testbench at the bank's own ports (`make bank-bench`), RTL of every level at full size, the constraints of every level
in modes `func` and `shift`, the flow of every level from synthesis to GDS, the hand-off (`make handoff`), the scan
shift simulation through all 24 chains, the four-state check after reset, and the project's own checks. The RTL freeze
is 642f0ed.

All three levels were last built from an empty build folder on 2026-12-25 and 26: the partitions and the top through
its detailed route by the flow at d6fd2d9, and the top's ECO and final stages at a829d96 (`runs/top_route.rst`). The
partitions sign off. The top routes clean after eight iterations and its sign-off reads SIGNOFF OPEN: slack, clocks,
routing, DRC, LVS, equivalence, gate-level simulation, power, levels and goals pass. The project's checks on the final
databases pass layout, scan shift and the four-state check (24 of 24), `make ir-partitions` and `make ir-cells`, and
miss flat timing and the clock report, both listed in `signoff/pending`.

The bank was rebuilt from an empty build folder at 7526221 and its whole sign-off run there passes 29 checks, with
the bank testbench's `faults` entry, at the recorded figures (`runs/bank_bench.rst`).

The top's hand-off abstract leaves the monitor's keep-out open on every layer (`scripts/lef_keepout.py`, checked in
the top's hand-off rule and by `make check-abstract`). The project's checks fail on a MISS that `signoff/pending` does
not list, and CI holds the top's floorplan settings to their targets (`make top-settings`). The top's drop from its M7
straps to the partitions' supply pins is measured with each partition's power spread over its pins (0.48%).

Open:

- The top does not sign off. Sign-off reads 13 pins over the slew limit at SS (worst 0.362 ns), on the west
  read-return merge nets, 145 um from their OR2 at the west mouth to the release pins with no repeater. The ECO's own
  route pushes them over through coupling. Buffering them in the ECO put the buffers in the full west mouth, and the
  ECO's route stalled each time: at 75% of the limit (2d524a9), at 90% behind a global route repair (3987187), and in
  a second `repair_design` after the ECO's route (42e3274, 436 violations after seven iterations). Next is the merge
  itself, a repeater at the east bank column's crossing or a stronger OR2, placed ahead of the route.
- Sign-off's static drop at the top loads each partition at one node on M1 at its centre and reads 3.94% (`tool:` row);
  the stand-ins pass (0.48% at the partitions' pins, 1.39% at the top's own cells).
- Flat timing misses by 11.8 ps at SS in `func` on `tok_ready` into the release partition's token registers, behind
  the delay cells that the top's global route stage puts on the pin for hold from the partition's scalar Liberty arcs.
  The clock report reads up to 75.6 ps across the partition boundaries against 30 ps, with bank 3 latest. The ECO's
  feed pass now speeds late feeds too, but banks 1 and 3 have only two buffers each in their feeds.
- Revision B: its scripts, make target and sign-off configuration are in place (`make revision-b`,
  `signoff/rob_release_b.toml`, `signoff/rob_b.toml`, `runs/revision_b.rst`), and the checks of the abstract, the
  pending rule, the top's settings and the partitions' drop cover it, but it was not built on this session's databases.
  Its release partition misses setup by 47.9 ps (flow of fdffd65) because its global placement's density of 0.65 is
  below the narrower core's minimum, and `frozen` fails because revision B stitches its chains again. Its top, its
  hand-off and `make check-pins` on real hand-offs wait, and `make check-pins` and `make check-abstract` fail until
  revision B is built.
- `make signoff` has not been run end to end with its wall time on this floorplan. The levels were built and signed
  off target by target in one build folder, and the partitions' ECO stages were kept across the slew pass's removal,
  which ran at the top only (`runs/top_route.rst`).
- The release partition passes setup at SS by 0.3 ps, with no margin left against a later change of its views.
- The bank testbench has run on the RTL only, since sign-off's gate-level simulation runs the top's bench alone. It
  counts for sign-off's mutants and coverage at the bank, but a release run (`signoff --release`) counts the top's
  bench alone. A mutant that shows only at a bank's own ports, such as the read request register set by reset, would
  survive there if drawn, because the top's outputs cannot show it.
- The slot-life Murphi model is explored to 16 steps only and does not reach slot reuse (R11); `doc/ordering_models.rst`
  says what each model leaves out.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off and whose
SIGNOFF PASS alone counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog, KLayout for the layout pictures and the congestion map, and Debian's `rumur` for `make model`.

Where the command itself cannot judge the design, the item stays open in `signoff/pending` with a reason that starts
with `tool:`, and the project's smallest own check stands in. One item is open so: the top's static drop, which the
check reads at one node for each partition, on M1 at its centre, carrying the partition's whole power (3.94% on VDD at
bank 2 on the top of a829d96). `scripts/ir_partitions.py` (`make ir-partitions`) stands in at the partitions' supply
pins and `scripts/ir_cells.py` (`make ir-cells`) at the top's own cells.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): `signoff --only lock,design,bench,coverage,mutants` at every level, the bank flow through global placement, `signoff --early` at every level, `scripts/check_floorplan.py` on the placed bank and `scripts/check_top_settings.py` on the top's settings of both revisions, the four-state check, the two IR checks and the pending rule (`make pending-cases`), each with its bad cases, the congestion map's bad report, the pin check's cases (`make check-pins-cases`), the abstract's keep-out cases (`make check-abstract-cases`), and the bank testbench on the RTL and on its bad bank (`make bank-bench`, `make bank-bench-bad`) |
| `make place` | Every level through placement; stages rerun only when their inputs' content changes |
| `make model` | The Murphi ordering models (outside CI) |
| `make signoff-quick` | `signoff --only lock,design,bench` at every level |
| `make scan-shift` | Shift patterns through every scan chain of the placed netlists (Icarus), and check that every listed flip-flop holds its position's bit; `make scan-shift-cts` does the same on the clock tree netlists, whose chains are stitched again by clock leaf |
| `make xcheck` | Four-state RTL simulation: no control output unknown after reset |
| `make groute-rob` | The top through its global route, with the map of the first route's overflowing routing cells in `runs/rob_congestion.png` |
| `make bank-bench` | The bank testbench (`tb/rob_bank_tb.sv`, run `test=read_return`) on the bank's RTL. Sign-off's coverage and mutants at `rob_bank` count it, while its `bench` and `gatesim` checks run the top's bench only |
| `make bank-bench-bad` | The bank testbench on a copy of `rtl/rob_bank.sv` patched with `tests/cases/bank_read_valid_reset_high.patch` (read request register set by reset), which must fail on `rd_data` with no read returning; sign-off's `faults` check at `rob_bank` plants the same patch |
| `make bench-upset-bad` | The bench's inject run on a copy of the tag decoder edited by `tests/cases/tag_decode_corrected_high.sed`, which must fail on the TAG_CORRECTED read (outside CI) |
| `make final` | Every level to GDS and hand-off views, partitions first |
| `make handoff` | Every level's hand-off set from its final database into `build/handoff/A/LEVEL/` (`handoff-LEVEL` for one level, `REVISION=B` for revision B), after `final-LEVEL` |
| `make check-pins` | Revision B's pins against revision A's at the release partition and the top, from the hand-off pin tables |
| `make revision-b` | Revision B's release partition and top in `build/B` (`REVISION=B`), from revision A's netlists, bank and final databases, then their hand-off beside revision A's and `make check-pins`; `REVISION_B_BUILD` moves the folder (`runs/revision_b.rst`) |
| `make signoff-revision-b` | Revision B's whole sign-off runs (`signoff/rob_release_b.toml`, `signoff/rob_b.toml`) into `build/B/signoff/`, and the project's checks on `build/B` with revision B's targets |
| `make signoff` | Every level to GDS and its whole sign-off run as soon as its GDS exists (with `-j3`, the partitions' runs overlap the top's flow), then the project's own checks (`make signoff-checks`), then `make signoff-revision-b`; `SIGNOFF_RECORD=--record` adds the figures to `runs/signoff.csv` |
| `make signoff-checks` | Utilization, channels, keep-out, pin sides, SLVT share, scan shift on the final netlists, the four-state check, flat timing, the clock report, the drop at the top's own cells and at the partitions' supply pins, in one table (`build/checks/summary.txt`), under the pending rule below |
| `make ir-cells` | Worst static drop at the top's own cells, read from the top's sign-off IR run, against 1.5% |
| `make ir-partitions` | The top's drop from its M7 straps to each partition's supply pins, with each partition's power from its own sign-off run spread over the vias that reach its pins, against 1.5% (`scripts/ir_partitions.py`) |
| `make check-abstract` | The hole of the top's hand-off LEF against the keep-out box, in revision A's and revision B's hand-off |
| `make flat-timing` | Flat timing across the hierarchy from every level's sign-off output, every mode and corner |
| `make top-settings` | The top's keep-out, plain channels, port edges and partition places in `flow/scripts/sizes.tcl` and `top_sizes.tcl` against the floorplan targets, in both revisions, without a layout |

`build/` holds everything that is built. It may be a link to a folder elsewhere.

A MISS of one of the project's own checks fails `make signoff-checks`, `make signoff-checks-b`, `make ir-cells`,
`make flat-timing` and `make clock-report` unless `signoff/pending` holds a row under the check's own key. The key is
the check's name as the summary prints it (`flat-timing`, `keep-out`, `ir-cells`), with `-b` added in revision B, and
the rows whose key holds a colon belong to the `signoff` command. A check that could not run always fails.
`scripts/check_final.py` exits 1 on a MISS without its row and 2 on a check that could not run, and its summary lists
each MISS with its key and whether it is listed.

## Hand-off

Each level is handed off as a hard macro. The chip carries eight copies of the top, so the top gets a LEF abstract and
Liberty of its own as well, written the same way as the partitions'. `make handoff` writes each level's set from its
final database into `build/handoff/REVISION/LEVEL/`. It changes no file of the flow, so no stage reruns because of it.

| File | Contents |
|---|---|
| `LEVEL.gds` | The final GDS, with the partitions' merged in at the top. The SRAM cells are empty, since the kit has no layout for them. |
| `LEVEL.lef` | Abstract, written with the SS model. The top's obstructs M1 to M7 over the whole outline but the monitor's keep-out, (94.128, 48) to (118.128, 72) um, which `scripts/lef_keepout.py` cuts out of it and checks in both revisions (`make check-abstract`) |
| `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | Timing model in mode `func`, one OpenROAD session a corner (`flow/scripts/views.tcl`), from a copy of the SDC without `set_driving_cell` |
| `LEVEL.v` | Gate-level netlist |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | Parasitics. The kit has one set of extraction rules, so the three files hold the same extraction. |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | The level's constraints in each mode as read on the final database at SS with propagated clocks, from `write_sdc` |
| `LEVEL_pins.csv` | Signal pins with name, direction, layer, edge, centre (x, y) and size in um, and the die in the comment line above |
| `timing/MODE_CORNER.rpt` | OpenSTA on the netlist, parasitics and SDC above (the partitions' hand-off Liberty at the top): worst and total slack, failing endpoints, slew and capacitance violations and the three worst paths of each group |
| `manifest.txt` | The sha256 of every file above, with the commit and any local changes of the tree that wrote them |

The partitions hand off the views that the top's stages read (`views-LEVEL`), so the top is timed against exactly
these. The top's views are written in `build/handoff/REVISION/work/rob/`, one folder a corner, because every session of
`views.tcl` writes its `abstract.sdc` beside the database. The logs are kept there too. Note that the hand-off SDC
fixes the port budgets' reference pin (`at_mean_arrival`) to the register that is nearest the mean at SS, and the
reports at TT and FF use it too.

`REVISION` (default A) selects the folder. Revision B's databases may come from a build folder of their own
(`ROB_BUILD`), with `HANDOFF_ROOT` pointing both revisions at one `handoff/` folder. `make check-pins` then compares
the release partition's and the top's pin tables with `scripts/check_pins.py`, which also reads DEFs. West, south and
north pins must keep their direction, layer, shape and coordinates exactly. East pins must keep the same direction,
layer and shape, their offset from the east edge, their height and their order along the edge. No pin may appear or
vanish. The script prints each difference in a table and exits with 1, or with 2 when it cannot read a table or DEF.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | the project's model of the SRAM macro, with a package through which the bench writes upsets into its contents |
| `tb/` | the top's testbench, the bank testbench and the reference model |
| `model/` | the Murphi ordering models |
| `constraints/` | one SDC per level, for the flow and the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | locked limits and the configuration of each level |
| `designs/` | the design description of each level |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, design review, ordering models and chip integration guide |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs the project's own checks must reject |
