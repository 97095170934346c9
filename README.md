# Manganite-ROB

Manganite-ROB is the header reorder and merge buffer of a network processor's packet-engine cluster. Four packet
engines write header fields for up to 512 packets in flight, the block keeps for every field the value of the latest
engine stage, and it releases each finished 256-bit header in the order of its ordering domain (64 domains). It is
built in ASAP7 for 1.1 GHz (909 ps) as four bank partitions (`rob_bank`, seven 128x64 SRAMs each), one release
partition (`rob_release`, one SRAM) and the top (`rob`).

<img src="runs/rob_place.png" alt="Placed top level on the new floorplan" width="420">

The picture is the top level of the new floorplan at placement, from the run of the flow at af899a5
(`runs/top_route.rst`): the four banks in two columns with plain channels between the rows, the crossbar region between
the columns with the monitor keep-out, the read-return channel and the release partition along the east edge. The die
is 318.384 by 212.22 um (67,567 um2), sized by the cut-line budget in the specification's Floorplan section.

## Targets and results

Figures are from whole sign-off runs with `--record` (in `runs/signoff.csv`), run on 2026-12-24 and 25. The floorplan
changed at 04ca63a, so each level's figures name the floorplan they come from. The bank's come from its build on the
new outline, signed off at 7d4ef83 and again with the same figures on the ECO of 863983a. The release partition's come
from its build with the release loop of 894bb3b on the new outline and the ECO of d33c95d. The top's come from its
database built by the flow of af899a5 on those partitions, signed off in the main build at 9154f1c and again with
`--record` at 9e1964a (the same database). Sign-off times the
layout at SS 0.63 V 100 C for setup and at SS, TT and FF for hold, with its own extraction. Figures that rest on the
SRAM's typical-only view are estimates. **`rob_bank` and `rob_release` sign off: SIGNOFF PASS** (bank 863983a, release
d33c95d). **`rob` does not sign off**: on the top of af899a5 sign-off passes slack, clocks, LVS, routing, equivalence
and gate-level simulation, and fails on 16 slew pins at SS (`electrical`) and on the static drop at the banks' one-node
loads (`ir`, a `tool:` row; the top's own cells read 1.36%). Both stand in `signoff/pending`. DRC passes on the 141 of
the die's 704 windows that the deck draws.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.5 ps, release +0.3 ps (SS), +92.8 ps (TT), +124.5 ps (FF); top +10.7 / +128.2 / +183.5 ps at SS / TT / FF | sign-off `slack`; bank 863983a, release d33c95d, top of af899a5 at 9154f1c |
| Hold | met at SS, TT and FF | bank +2.2 ps, release +3.4 / +3.5 / +1.1 ps, top +5.3 / +6.1 / +2.8 ps at SS / TT / FF | sign-off `slack`, as above |
| Routing and DRC | clean | bank and release clean (routing, DRC and LVS pass); top: detailed route 0 violations after 22 iterations, sign-off routing, LVS and DRC pass (DRC on 141 of 704 windows) | sign-off `routing`, `drc`, `lvs`, as above |
| Slew and capacitance | Liberty's limits | bank and release pass; top 16 pins over at SS (worst 0.381 ns) and 1 at TT, capacitance passes | sign-off `electrical`, as above |
| Clock | skew within sign-off's bar, clock slew at most 60 ps at TT | bank and release pass; top passes (no register clock pin over 60 ps at TT, 19 at 343947c) | sign-off `clocks`, as above |
| Die area | at most 70,000 um2 | 67,567 um2 (318.384 by 212.22 um) | sign-off `goals` at the top, `flow/scripts/sizes.tcl` |
| Top's first global route | no overflow | none on the new floorplan, on the signed-off partitions (1,068 on the first resize) | af899a5, `runs/top_route.rst`, `scripts/check_groute.py` |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 13 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 8.6%, release 19.2%, top 27.3% | `scripts/check_final.py --steps layout` on the final databases (top of af899a5) |
| Utilization (core area) | banks 53%, release 50% | bank 51.3% (56.5% before the re-stitch and the new outline), release 50.0% (54.7% over revision B's core, against 56%; 53.7% before), macros and taps counted, fill not | `scripts/check_final.py --steps layout` on the final databases; release at d33c95d |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.88 um read-return channel on the new floorplan | `scripts/check_floorplan.py`, `scripts/check_top_settings.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at the bank and the release partition; at the top it reads 3.94% (VDD) and 4.51% (VSS) at the banks' one-node loads (`tool:` row) and 1.36% at the top's own cells (`make ir-cells`) | sign-off `ir`, `scripts/ir_cells.py`, top of af899a5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at every level, mutant 103 caught at the bank | sign-off `mutants`, 7a41cfd and the bank's run of 7d4ef83 |
| Coverage | 90% lines and branches | passes at every level (100% lines and branches at the release partition and the top) | sign-off `coverage`, 894bb3b |

## Status

Closed: the port contract and specification (`doc/`), the review table of R1 to R16, S1 to S4, T1 to T5 and V1 to V9,
the two Murphi ordering models, the reference model and testbench (fifteen runs, all passing), RTL of every level at
full size, the constraints of every level in modes `func` and `shift`, the flow of every level from synthesis to GDS,
the hand-off target (`make handoff`), the scan shift simulation through all 24 chains, the four-state check after
reset, and the project's own checks. `make -j3 signoff` last rebuilt every level from an empty build folder at
1b701fb, in 4 h 28 min (`runs/signoff_checks.rst`).

The RTL was frozen at f24e68c. The release loop changed at 894bb3b (merged at 642f0ed), with the sign-off report of
b067656 as its reason: setup missed by 21.2 ps at SS from the link SRAM's read data into the lookup register, with
every cell on the path SLVT. Each domain now keeps its head's successor in a register, so the link SRAM's read data
only loads the lookup register, and the complete bit is looked up from registers (`runs/release_lookup.rst`). Head
latency (13 cycles) and both release rates are unchanged, the release-loop Murphi model was updated and passes, and
bench, mutants and coverage pass at the release partition and the top. The new freeze commit is 642f0ed.

This landing changes the floorplan (review finding T1). The crossbar region is sized by a cut-line budget
(`scripts/cut_budget.tcl`, the specification's Floorplan section): on the first resize 840 nets crossed the keep-out's
height through 14.2 um east of it (105% of the tracks), and the new die gives 10.9 um west and 34.4 um east of the
keep-out (31%). The top places no cell over a partition or in a plain channel, global placement reaches its normal
10% overflow, and on the rebuilt bank the first global route has no overflow with no region adjustment
(`scripts/check_groute.py` now fails a stage whose first route overflows). The bank was rebuilt on its new outline
with its chains stitched again by clock leaf and without dummy clock loads (T2), and signs off.

The release partition signs off on the release loop of 894bb3b (T3) and the ECO of d33c95d, which runs its
threshold-voltage passes again on its own routed and extracted wires, moves clock gates whose enable misses to a faster
threshold voltage, buffers long nets over 90% of the slew limit halfway to their loads, and repairs hold to 4 ps
(`runs/release_route.rst`). The bank signs off again on that ECO with its figures unchanged (`runs/bank_route.rst`).

The top now routes clean on the new floorplan (`runs/top_route.rst`). Global placement left about 490 cells of the
west banks' write and read data over the west channel, and the placement stage stacked them on the east edge of the
channel mouth's cell-free zone, where the detailed route of feb1686 stalled at 101 violations. They now start east of
the zone, spread over 12 um, with global placement keeping half the sites free there (343947c), and detailed route
ends at zero. The routing copy of the bank abstract carries the M5 shapes of each pin's own net as part of the pin
(nine LVS shorts at 343947c), clock buffers left across the keep-out from their registers move to them (19 register
clock pins over 60 ps at TT), the west merge gates' output nets are named apart from the gates (the SPEF and netlist
readers had refused them), and the top's ECO is the repairing one, with slew and hold repair on the routed database
(af899a5). On that database sign-off passes every check at the top but `electrical` and `ir`, among them slack at
every corner and mode, clocks, routing, DRC and LVS.

Open:

- The top does not sign off. Sign-off reads 16 pins over the slew limit at SS (worst 0.381 ns) and 1 at TT: the west
  read-return merge nets, 145 um from their OR2 at the west mouth to the release pins with no repeater, and a few
  write data and ECO buffer nets. They read 252 to 313 ps on the route stage's extraction and went over when the
  ECO's own route laid new wires beside them. Buffering more nets in the ECO, at 75% of the limit or at 90% behind a
  global route repair to 80%, stalled the ECO's route in the full west channel (2d524a9, 3987187, stopped). The next
  step is a second, small slew pass after the ECO's route on the nets that it leaves over the limit.
- The top's static drop reads 3.94% at the banks' one-node loads (`tool:` row in `signoff/pending`); the top's own
  cells read 1.36% against 1.5% (`make ir-cells`).
- Flat timing and the clock report (`make signoff-checks` on the top of af899a5, T4): flat setup misses by 15.6 ps at
  SS in `func` on `tok_ready` and `egr_ready` into the release partition (the delay cells that the top's global route
  stage put on `tok_ready` for hold take 61 ps), and every other mode and corner passes, hold everywhere. The clock
  report reads up to 78.6 ps of launch-to-capture difference across the partition boundaries against 30 ps: banks 1
  and 3 come late against the top, and the ECO's feed pass can only slow an early feed. The layout, scan shift and
  four-state checks pass (24 of 24).
- Revision B: its scripts, make target and sign-off configuration are in place (`make revision-b`,
  `signoff/rob_release_b.toml`, `signoff/rob_b.toml`, `runs/revision_b.rst`). Its release partition was built in the
  main build from revision A's signed-off release partition: pins match, route clean, utilization 54.8% (at most
  56%), but the flow's final report read setup -40.9 ps at SS and hold -21.3 ps at FF. Its ECO now estimates the
  nets that it splits before hold repair (`flow/scripts/eco_b.tcl`), and hold passes at every corner (+0.5 ps at
  FF, flow of fdffd65). Setup still misses by 47.9 ps on the release loop. Revision B's core is too small for the global
  placement's target density of 0.65 (GPL-0302, uniform 0.67), which spreads the loop over the whole height, so
  the partition needs a run from global placement at a density of its own (0.71 kept revision A's net lengths). Its sign-off reads SIGNOFF
  FAIL on slack and on `frozen`, whose logic check does not accept the scan chains that revision B stitches again
  (`runs/revision_b.rst`). Its top waits for revision A's top.
  `make check-pins` fails until revision B is built.
- The hand-off (`make handoff`) has been run only on copies of the databases of b067656 and 1ee5f84
  (`runs/handoff.rst`) and not on the runs of record, so the chip has no abstract, views or pin table of them yet
  (`doc/integration.rst`).
- `make signoff` has not been run from a clean checkout on this floorplan. The partitions' placement, clock tree and
  ECO stages and the top's ECO stage in the main build were kept across script edits that cannot change them (code
  that runs at the top only, or settings that were tried and taken out again), as `runs/top_route.rst` says; the
  next clean run builds them again.
- The release partition passes setup at SS by 0.3 ps, with no margin left against a later change of its views.
- The slot-life Murphi model is explored to 16 steps only and does not reach slot reuse (R11); `doc/ordering_models.rst`
  says what each model leaves out.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off and whose
SIGNOFF PASS alone counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog, KLayout for the layout pictures and the congestion map, and Debian's `rumur` for `make model`.

Where the command itself cannot judge the design, the item stays open in `signoff/pending` with a reason that starts
with `tool:`, and the project's smallest own check stands in. One item is open so: the top's static drop, which the
check reads at one node in the middle of each bank carrying the bank's whole power. It read 5.37% there up to a70c712,
0.71% at 1ee5f84 on the earlier bank, and 3.94% on the top of af899a5, where the worst of the top's own cells reads
1.36%. `scripts/ir_cells.py` (`make ir-cells`) reads the top's own cells from the same run and stands in.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): `signoff --only lock,design,bench,coverage,mutants` at every level, the bank flow through global placement, `signoff --early` at every level, `scripts/check_floorplan.py` on the placed bank and `scripts/check_top_settings.py` on the top's settings of both revisions, the four-state check, the two IR checks and the pending rule (`make pending-cases`), each with its bad cases, the congestion map's bad report, the pin check's cases (`make check-pins-cases`) and the abstract's keep-out cases (`make check-abstract-cases`) |
| `make place` | Every level through placement; stages rerun only when their inputs' content changes |
| `make model` | The Murphi ordering models (outside CI) |
| `make signoff-quick` | `signoff --only lock,design,bench` at every level |
| `make scan-shift` | Shift patterns through every scan chain of the placed netlists (Icarus), and check that every listed flip-flop holds its position's bit; `make scan-shift-cts` does the same on the clock tree netlists, whose chains are stitched again by clock leaf |
| `make xcheck` | Four-state RTL simulation: no control output unknown after reset |
| `make groute-rob` | The top through its global route, with the map of the first route's overflowing routing cells in `runs/rob_congestion.png` |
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
| `tb/` | the testbench and the reference model |
| `model/` | the Murphi ordering models |
| `constraints/` | one SDC per level, for the flow and the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | locked limits and the configuration of each level |
| `designs/` | the design description of each level |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, design review, ordering models and chip integration guide |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs the project's own checks must reject |
