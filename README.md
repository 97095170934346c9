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

Figures are from whole sign-off runs with `--record` (in `runs/signoff.csv`), run on 2026-12-24. The bank's come from
the flow of b067656 (tag SRAM clear of the M5 straps, the ECO's buffers for nets left over the slew limit), the
release partition's from the same flow, whose ECO added three such buffers. The top's come from the run at 1ee5f84,
on the partitions of a70c712: its run on the new bank (ac1a765) was stopped in detailed route, so the top has not been
routed or signed off on the partitions of this landing (`runs/top_route.rst`). `make -j3 signoff` last rebuilt every
level from an empty build folder at 1b701fb, in 4 h 28 min (`runs/signoff_checks.rst`), and `make signoff-checks`
last ran at 1ee5f84. Sign-off times the layout at SS 0.63 V 100 C for setup and at SS, TT and FF for hold, with its
own extraction. Figures that rest on the SRAM's typical-only view are estimates. **`rob_bank` signs off: SIGNOFF
PASS** (b067656). `rob_release` reads SIGNOFF OPEN (slack, electrical: one pin), and `rob` SIGNOFF OPEN (routing,
DRC, LVS, slack, clocks, electrical, levels) at 1ee5f84, with every miss in `signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core_clk, setup | 909 ps at SS, 5% OCV, 27 ps uncertainty | bank +5.3 ps, release -21.2 ps (51 endpoints, the link SRAM's read data), top -27.8 ps (11 endpoints, engine port 0's valid into its skid buffer's clock gates) | sign-off `slack`, b067656 (partitions) and 1ee5f84 (top) |
| Hold | met at SS, TT and FF | bank +2.2 ps, release +1.0 ps, top +0.6 ps at SS, -4.7 ps at TT and -13.5 ps at FF (21 scan inputs, from port 2's out_select[3], clocked 94 ps early) | sign-off `slack`, b067656 (partitions) and 1ee5f84 (top) |
| Routing and DRC | clean | bank and release clean (routing, DRC and LVS pass), top 4,105 router violations after twelve iterations (4,526 at a70c712, 2,824 at 1b701fb), 585 deck markers, 120 shorts | sign-off `routing`, `drc`, `lvs`, b067656 (partitions) and 1ee5f84 (top) |
| Slew and capacitance | Liberty's limits | bank passes, release one pin over the slew limit (0.330 ns against 0.32 ns), top 1,422 pins at SS, 65 at TT, 10 at FF; capacitance passes | sign-off `electrical`, b067656 (partitions) and 1ee5f84 (top) |
| Port budgets | engine 400/450, dispatch 450/450, tokens 450/450, egress 360/400 ps | held in `constraints/`; sign-off `sdc`, `constrained` and `exceptions` pass at both partitions | 9ca58ab |
| Multi-domain rate | 1 header per cycle | 1.0 | bench `test=workload` in every sign-off run |
| Lone-domain rate | at least 0.5 per cycle | 0.5 | bench `test=lone_domain` |
| Bank write rate | 1 per bank per cycle | 1.0 (`QUEUE_DEPTH` 6) | bench `test=bank_rate` |
| Head latency | at most 20 cycles | 14 | bench `test=latency` |
| SLVT share | at most 35% of cells per level | bank 7.9%, release 16.7%, top 23.6% after the ECOs' swaps | `scripts/check_final.py --steps layout` on the final databases (partitions of b067656, top of 1ee5f84) |
| Utilization (core area) | banks 53%, release 50% | bank 56.5%, release 53.7% (58.8% over revision B's core, against 56%), macros and taps counted, fill not; both miss, since the clock tree and hold repair added 3 to 4 points after placement | `scripts/check_final.py --steps layout` on the final databases of b067656 |
| Plain channels at the top | at most 12 um | 11.88 um between bank rows, 11.95 um read-return channel; since ef705f3 the channels between the bank rows have no rows, and the check fails any cell in them | `scripts/check_floorplan.py` |
| Layers | M5 banks, M6 release, M7 top | set in the flow and held by sign-off `routing` | |
| Static IR drop | 3% per rail, 1.5% per level | sign-off `ir` passes at every level: 0.71% at the top (5.37% at a70c712, where the `tool:` row stood); `make ir-cells` reads at most 0.71% at the top's own cells | b067656 (partitions) and 1ee5f84 (top) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 at every level | sign-off `mutants`, 7a41cfd |
| Coverage | 90% lines and branches | passes at every level (100% lines and branches at the top) | sign-off `coverage`, b067656 (partitions) and 1ee5f84 (top) |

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

The bank's mutant 103 (the control decode's corrected flag on an all-ones syndrome) is caught. No flip of one or two
bits gives that syndrome, and every tag word is rewritten from its corrected value, so no port stimulus reaches it. The
inject run therefore writes three flips with syndrome 11111 into a stored tag word in each bank through the SRAM
model's upset package, and expects both later writes to be counted in TAG_UNCORRECTABLE and dropped, with
TAG_CORRECTED unchanged. In `signoff --only lock,design,bench,mutants,coverage` at 7a41cfd every level caught 30 of 30
and 20 of 20 mutants, 103 by `test=inject` at the bank, and bench and coverage passed. Gate-level simulation
(`signoff --only gatesim`) passed 24 of 24 runs at every level at that commit, on copies of the synthesized and final
netlists of each level's last build. `make bench-upset-bad` shows the inject run failing on the decoder with that
mutation.

The second milestone (every level to GDS and its whole sign-off, then the RTL freeze) is complete at this landing.
The bank partition signs off (SIGNOFF PASS at b067656): with the tag SRAM placed clear of the M5 strap pairs its
detailed route came out clean after 23 iterations, and the ECO now buffers the nets that `repair_design` leaves over
the slew limit (`runs/bank_route.rst`).

Open:

- The release partition and the top do not sign off. The open items stand in `signoff/pending`, each with its figure.
- The release partition misses setup by 21.2 ps (51 endpoints, -274.2 ps in all; 132 endpoints before the ECO's
  sizing) from the link SRAM's read data, with every cell on the worst path SLVT already, and one pin is over the
  slew limit by 10 ps. The read clock cannot come earlier, since the read address has 0.06 ps to spare. A change
  to the link write buffer or the lookup, which the freeze excludes, remains the fix (`runs/release_route.rst`).
- The top has not been routed or signed off on the partitions of this landing. Its run on them (ac1a765, with a 20%
  slew margin at global route that is out of the flow again) was stopped in detailed route, every iteration worse
  than at 1ee5f84 (16,492 against 7,538 after five); its first global route had already overflowed more (820 cells
  against 520) with the bank's 206 moved pins (`runs/top_route.rst`). The top's global placement stops at 24 to 25%
  overflow in every run, and 961 nets cross the keep-out's height through the 14 um east of it.
- The top at 1ee5f84 does not route clean: twelve iterations leave 4,105 violations by sign-off's count, 585 deck
  markers and 120 shorts, and 10 wire shapes lie in the keep-out. 817 of the router's 4,062 lie within 10 um of the
  keep-out's north-west corner and about 1,100 along its north edge (`runs/top_route.rst`).
- Top timing at 1ee5f84: setup -27.8 ps (engine port 0's valid into its skid buffer's clock gate copies), hold -13.5
  ps at FF and -4.7 ps at TT (scan inputs fed from port 2's out_select[3], whose clock comes 94 ps before the mean),
  port-register skew 93.6 ps, 5 clock pins over 60 ps of slew at TT, and slew at 1,422 pins at SS. The top's ECO
  swaps threshold voltages only, since a repairing ECO with new buffers made its route start at 41,938 violations in
  an experiment.
- Flat timing across the hierarchy (`make signoff-checks` at 1ee5f84) misses setup by 35.8 ps at SS (94 endpoints);
  the clock report's worst boundary is -90.0 ps between the top's reset pipeline and bank 0 at SS.
- Partition utilization after routing misses its targets: bank 56.5% against 53%, release 53.7% against 51%, which
  would give 58.8% in revision B against 56%. Revision B has not been built. Since 68ddb86 the clock tree stage
  stitches the scan chains again by clock leaf and builds the partitions' trees without dummy loads. At the end of
  that stage the bank went from 56.3% to 54.8% and the release partition from 53.4% to 51.9%, with 576 hold buffers
  against 1,523 and 1,139 against 2,593 (`runs/bank_cts_scan.rst`). Neither has been routed or signed off with it,
  and both are still over their ceilings (54% and 51%).
- The hand-off (`make handoff`) has been run only on copies of the signed-off databases (`runs/handoff.rst`). The
  top's set there comes from the run at 1ee5f84 on the partitions of a70c712, so it does not agree with the
  partitions' sets of b067656, and its figures in mode `shift` differ from sign-off's. Revision B has no hand-off yet,
  so `make check-pins` fails.
- `make signoff` took 4 h 28 min at 1b701fb, with experiments running beside it, so that figure is an upper bound.
- Sign-off's `lock` check fails at every level at 7a41cfd, because the locked `signoff/rob.limits.toml` holds a
  die-area goal (`die_area_um2`, at most 70,000) that the project's copy does not have yet.
- The slot-life Murphi model is explored to 16 steps only and does not reach slot reuse (R11); `doc/ordering_models.rst`
  says what each model leaves out.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which is the only judge of sign-off and whose
SIGNOFF PASS alone counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (`read_slang`), Verilator 5,
Icarus Verilog, KLayout for the layout pictures and the congestion map, and Debian's `rumur` for `make model`.

Where the command itself cannot judge the design, the item stays open in `signoff/pending` with a reason that starts
with `tool:`, and the project's smallest own check stands in. No item is open so at 1ee5f84: the top's static drop,
which had read 5.37% at the banks' one-node loads up to a70c712, passed at 0.71% in the run at 1ee5f84, and its row is
gone. `scripts/ir_cells.py` (`make ir-cells`) still reads the top's own cells.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs (`.ci/run`): `signoff --only lock,design,bench,coverage,mutants` at every level, the bank flow through global placement, `signoff --early` at every level, `scripts/check_floorplan.py` and the four-state check and the IR cell check, each with its bad cases, the congestion map's bad report and the pin check's cases (`make check-pins-cases`) |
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
| `make signoff-checks` | Utilization, channels, keep-out, pin sides, SLVT share, scan shift on the final netlists, the four-state check, flat timing, the clock report and the drop at the top's own cells, in one table (`build/checks/summary.txt`) |
| `make ir-cells` | Worst static drop at the top's own cells, read from the top's sign-off IR run, against 1.5% |
| `make flat-timing` | Flat timing across the hierarchy from every level's sign-off output, every mode and corner |

`build/` holds everything that is built. It may be a link to a folder elsewhere.

## Hand-off

Each level is handed off as a hard macro. The chip carries eight copies of the top, so the top gets a LEF abstract and
Liberty of its own as well, written the same way as the partitions'. `make handoff` writes each level's set from its
final database into `build/handoff/REVISION/LEVEL/`. It changes no file of the flow, so no stage reruns because of it.

| File | Contents |
|---|---|
| `LEVEL.gds` | The final GDS, with the partitions' merged in at the top. The SRAM cells are empty, since the kit has no layout for them. |
| `LEVEL.lef` | Abstract, written with the SS model |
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
