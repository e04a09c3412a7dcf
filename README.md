# Blueberry-RTU

Blueberry-RTU is the shell intersector of a ray-tracing GPU's shader cluster.
It tests batches of rays against displaced micro-triangle shells (prismoids
between a minimum and a maximum displaced triangle) and sends every hit,
ordered by entry distance, to the subtriangle decoder. A control top
(`rtu_top`) holds the APB registers, ray intake and setup, the shell loader,
broadcast, stall control and a 16-key sort network. It drives 12 hardened lane
tiles (`rtu_lane`), each of which tests one shell against a broadcast ray every
five cycles in a 19-bit floating-point format. The target is ASAP7 at
937.5 MHz in an L-shaped outline.

![Top-28 after routing: 12 lanes in five columns of the south band and two of the north arm, the hub in column 1 of the south band above the candidate pins, the notch to the north-east](runs/top_route_28.png)

The picture is the routed top-28 (the outline fixed at RTL freeze, on
lane-18's views; drawn by `flow/top/picture.tcl` and halved): the lanes in
pink, the hub's cells in column 1 of the south band, the broadcast and
load-bus trunks in blue along the channels between lane rows, and the
notch's blockage in purple.

## Status

The design is **not signed off**. The RTL changed after its freeze in
commits fcbb864 (the face solver's per-root axis, SHELLS at the port) and
50cf834 (a register copy of the lane's transform-stage select for each
quarter of the active shell buffer); `doc/plan.rst`, RTL freeze, lists
both with their reasons.

The outline is again the one fixed at RTL freeze, 867.672 x 667.440 um
(commits a12d971 and 64e90fd). Five tile columns span the south band and two the north arm, so the 12 lanes fill 12 slots
of 163.296 x 156.600 um, and the hub takes column 1 of the south band.
`make check-outline` fails on a die larger than the frozen outline. The
trial top-27t, placed on views of the placed lane, reads -26.6 ps of setup
(`runs/top_outline_27.rst`).

Lane-19 is the lane on the frozen outline's tile (commit 4201a78,
`runs/lane_route_19.rst`): lane-18's layout through the threshold swaps,
then a routed ECO that also moves far clock sinks to a nearer leaf of
their clock gate and routes the whole lane again, and a final stage that
swaps cells to SLVT on the routed parasitics. Its full `signoff run` reads
SIGNOFF OPEN with 25 checks passed (setup +5.1 ps, hold +0.1 ps, clock
pin slew at most 53.3 ps, IR 0.236%, LVS, DRC, routing, gatesim, equiv,
rtl, mutants); size (108,180 cells against 81,000) is its one open item.
The lane figures below are lane-19's.

Top-28 (`runs/top_route_28.rst`) is the first top routed on this RTL and
inside the frozen outline, on lane-18's views (commit 4b9a7a2 for its
routed ECO and final stage). Its sign-off ran in parts (`--only`), DRC
not run: LVS, routing, structure, equiv, rtl, placement, macros, grid,
crossings, power (394.81 mW), sdc, constrained and exceptions pass, and
gatesim passes (24 of 24) since the bench keeps the design's assertions
off until the first reset (commit 4201a78). Open: setup -28.7 ps at SS on
32 endpoints (`cand_ready` into the far stall copies and the broadcast
into lanes 10 and 11), slew on 7 pins, IR (VDD 4.69%, VSS 5.08%), port
skew 55.6 ps at SS and clock pin slew 158.2 ps on 93 pins. Flat timing of
top-28 fails its verdicts (below). `make check-outline` and `make
check-targets-top` pass on top-28's final database. The next top runs
from placement on lane-19's views.

`make signoff` does not yet run to its end from a clean checkout. Its
run clean-1 (`runs/signoff_run_1.rst`, the flow of commit 0ce12a3 from an
empty build folder) rebuilt lane-19 exactly and read SIGNOFF OPEN on the
lane, with 26 checks passed and size open. It then took the top through
placement, clock tree and global routing, and stopped in the hold stage,
whose last global route overflowed by 98 tracks (GRT-0116) in the west
margin beside lane 4, where the placer put the ray store and the hold
chains of its inputs. The top's detailed routing, its sign-off and the own
checks did not run.

Figures name their run in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 59 | testbench `latency` (lane-19's sign-off) |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 108,180 (112,375 with buffers and ties); top own 32,391 | sign-off of lane-19; sign-off of top-28 (size check); lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -25.0 ps | lane-18, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -26.4 ps | top-28, ideal clocks, SS |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.1 ps (lane-18: +1.1 ps) | sign-off of lane-19 |
| lane hold slack, routed | met at SS and FF | +0.1 ps at FF (lane-18: +2.4 ps) | sign-off of lane-19 |
| top slack, routed | met at SS and FF | setup -28.7 ps at SS on 32 endpoints (fails), hold +7.9 ps at FF, on lane-18's derated views | sign-off of top-28 (`--only` chains) |
| lane utilization | 58% | 56.2% after routing (14,100.2 of 25,227.8 um2 in sign-off's count) | sign-off of lane-19 (lane-18: 56.2% by `make check-targets-lane`) |
| outline | 1.3:1 L, north-east quarter free, fixed at RTL freeze | 867.672 x 667.440 um (the frozen outline), 1.3000, check passes on the routed database | top-28, `make check-outline` |
| channels | at most 12 um | 8.208 um between lanes' columns, 8.370 um between rows | top-27t floorplan |
| SLVT share | at most 35% of cells | lane 15.5%; top's own cells 12.0% (7,342 of 61,376); block 15.4% | top-28, `make check-targets-top` |
| clock skew | at most 100 ps across the hierarchy | 214.3 ps at SS and 117.9 ps at FF (top-28, fails; top-23: 205.6 and 149.8 ps); lane alone 111.3 ps at SS (lane-19; lane-18: 111 ps, clock arrivals from 268.7 ps at `u_face.h[11][5]`, the next 291.7 ps, to 379.7 ps at `u_face.dz1[11]`; lane-16: 78.0 ps) | flat timing of top-28 on lane-18; sign-offs of lane-18 and lane-19 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.236%; top VDD 4.69% and VSS 5.08% at the lanes' supply nodes (fails; the top's own cells at most 2.0%) | sign-off of lane-19; sign-off of top-28 |
| lane power | (none) | 31.37 mW at TT on the workload (lane-18: 31.36 mW) | sign-off of lane-19 |
| top power | (none) | 394.81 mW at TT on the workload, the lanes at lane-18's 31.36 mW each (top-23: 341.89 mW) | sign-off of top-28 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,982 flops, all 7,928 flops, flush passes (lane-18; not run on lane-19); top: the scan swap leaves only the six reset synchronizer flops plain (top-24); the top's flush was last run on top-23, when ten flops were off the chains | `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top on this RTL and outline is not signed off. Top-28, on lane-18's
  views: setup -28.7 ps at SS on 32 endpoints, from `cand_ready` into the
  stall copies beside lanes 10 and 11 and from the broadcast registers,
  which the placer put next to the ray store at the west edge, about
  1,000 um of route from lanes 10 and 11 (`runs/top_route_28.rst`); slew
  over 320 ps on 7 pins after the routed ECO's own edits; IR, port skew
  and clock pin slew as in `signoff/pending`; DRC and the top's scan flush
  not run. Holding the broadcast roots at the lanes' minimax point during
  global placement (`flow/pending/place_broadcast_roots.patch`, two trials
  at placement) mends the broadcast but moves the issue queue and the load
  selects into worse misses; it is not in the flow. The next top runs from
  placement on lane-19's views.
- The top's tree must be built on views that hold the lane's tree: on
  views of the placed lane (top-28t) the tree builder balanced the hub to
  1.58 ns.
- The lane's clock skew alone is 111 ps at SS, over the 100 ps that the
  requirements set across the hierarchy. One register, `u_face.h[11][5]`,
  is clocked 23 ps before the next: it hangs on its clock gate's tree net
  `clknet_2_2_0__107511_` beside that net's leaf buffers, one buffer above
  the other registers. Without it the spread is 88 ps.
- Lane size: 108,180 cells against 81,000 (1.5 times 54,000); the F19
  datapath needs them (`doc/plan.rst`, Size and lane count).
- The top's hold stage and its global-route stage spend most of their
  time in single-threaded repair on the global routes with incremental
  rerouting (3,187 s for top-24's global-route stage).
- The top's IR drop: the analysis joins each lane's supply node to the
  middle of each of its straps, so the vias beside a lane's middle row
  carry up to eight times the mean current (`runs/top_route_28.rst`); the
  drop with the lane's current spread along its straps has not been
  computed, and the grid has not been changed for it.
- Flat timing of top-28 fails its verdicts: skew 214.3 ps at SS and
  117.9 ps at FF, broadcast setup -64.0 ps and load bus -12.4 ps at SS,
  hold -87.4 ps at SS and -59.8 ps at FF into `u_sort.record_exit`.
- The derated views bound each check from above: the hold arcs carry
  0.05 times the libraries' largest hold time (4.0 ps at SS) for every pin,
  and the view's input arcs are written at an ideal input slew, which on
  the stand-in block reads 2.4 ps of setup optimistic without any derate.
- Mutants that survive the draw: top 16 (a ray-intake condition) and 23
  (the first stage of the APB side's copy of the compute reset); lane 8
  and 91 (and 90 in lane-18's draw), which the testbench's author judged
  equivalent or not observable, and 5 (`u_ctrl.ray_stage[38]` stuck at 1). Mutant 5 raises
  the lane's `hit_valid` outside the cycle in which a result is due, which
  the lane's own bench (`tests/lane`) catches with stalls, but the sort
  reads the lanes only in that cycle, so no port of the top can show it.
  The bench's new case `alternating` catches the former survivor 107
  (`context_good`'s term inverted). The specification gives the release of
  STATUS bit 0, but the bench does not test it, so 23 stays.
- Yosys-abc's map crashes on the top's netlist after `dch`; the top maps
  with `&dch` (`flow/synth/top_area.abc`). The crash is avoided, not
  understood.
- The OpenROAD timer crash of top-18's netlist is avoided, not understood
  (`runs/top_route_19.rst`): the hold stage keeps its chain edits and its
  timed routes in separate sessions.
- The four-state reset check runs in Icarus, which takes the else branch on
  an unknown condition, so a missing reset can hide behind it. It proves
  that no unknown reaches a control output, not that every flop is reset.
- Flat timing reads each level's SPEF; OpenSTA keeps one parasitic network
  a net, so a net that crosses a lane pin keeps only the top's side.
- Repeats that `duplicates` lists: the face solver's six products with u
  are six instances of one shape (a generate loop over the operands would
  do), `rtl/rtu_f19_add.sv` and `rtl/rtu_f32_sub.sv` share a two-path adder,
  the divider and square root share their recurrence step,
  `flow/lane/views.tcl` and `flow/top/views.tcl` share their constraint
  filter, and `flow/top/eco_route.tcl` repeats the slew report reading of
  `flow/top/eco.tcl` and the path reading of `flow/top/hold_fix.tcl`, and
  the lane's rule for the routed ECO in `flow/lane.mk` repeats the top's in
  `flow/top.mk`, and `flow/route/last_swaps.tcl` repeats two procedures of
  `flow/route/eco.tcl` (sharing them would change the ECO stage's script
  and rerun the lane's ECO and routed ECO).
- No `make signoff` has run to its end. From a clean checkout the top
  stops in its hold stage (above): the ray store's registers stand in the
  west margin, a strip 9.072 um wide beside lane 4, and the chain cells
  at their D and scan inputs spill along it, so the strip's nets and
  chains overflow M4 and M6 at lane 4's west edge (98 tracks after the
  third round). Top-28, on lane-18's views, passed the same stage. Keeping
  the ray store out of the margin, or the chains at the far end of those
  paths, needs a new placement of the top.
- `runs/signoff.csv` holds the top's figures from top-23's whole run. The
  later tops were judged in `--only` runs, which were not recorded, so the
  top's record check is listed as open until a whole run of the current
  top renews the file.
- At the top, legalization and the clock tree go through two wrappers in
  `flow/top/open.tcl`, and the grid stage does not run `check_power_grid`;
  sign-off's grid check stands in for it.
- CI takes about 20 minutes (20.3 at commit 90ab518), mostly the mutant
  draw.
- The top's routed ECO stage (`flow/top/eco_route.tcl`) also serves the
  lane, and lives with the top's scripts.

## Hand-off

Each level hands over its GDS (`6_final.gds`), abstract (`rtu_lane.lef`,
`rtu_top.lef`), netlist and a Liberty view for each corner
(`rtu_lane_slow.lib`, `_fast.lib`, `_typical.lib`, one corner a session).
`write_timing_model` leaves `set_timing_derate` out of a view, and a
derate set at the level above reaches only the view's delay arcs (clock to
output), not its setup and hold arcs. So `flow/lane/derate_view.py` writes
the lane's 5% OCV into those arcs from the view as written
(`rtu_lane_CORNER.written.lib`): each setup value V becomes
1.05 V + 0.10 L and each hold value H becomes 0.95 H + 0.10 L + 0.05 h,
with L the view's largest clock insertion (389.2 ps at SS on lane-18) and
h the libraries' largest hold time. This bounds the derated check from
above, and `make check-views-derate` shows it on a stand-in block against
its netlist. A user of the views must therefore not derate their check arcs
again (no `set_timing_derate -cell_check`), and should keep the cell and
net derates of `constraints/rtu_top.func.sdc`, which cover the clock to
output arcs.

## Using it

The sign-off tool is the machine's `signoff` command (version 1.6d), and only
its SIGNOFF PASS is a sign-off. The flow needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenSTA (`sta`), KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test; lock, design, bench, mutants and coverage at both levels; the lane through global placement with its early sign-off and floorplan check (and that check's bad-input test); the views' derate test; the own checks' verdict test; the top's early sign-off |
| `make lane` | the lane to GDS, with its abstract and a Liberty view for each corner |
| `make top` | the top to GDS with its abstract and a Liberty view for each corner, on the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the lane and then the top, and our own checks, ending with the verdicts |
| `make own-checks` | four-state reset simulation, utilization and SLVT share, scan flush at both levels, outline and channels, the lane views' derate against a stand-in netlist, flat timing, each with its bad-input test, and the test of their verdict; a line each in `build/own_checks/summary.txt` |
| `python3 model/gen_cases.py --lanes 12` | regenerates the test vectors in `tests/cases` |
| `python3 model/accuracy.py` | measures the model's intervals against float64 geometry |

`make signoff` stops when a stage of the flow stops. Once both levels
are built, each judging step runs whatever the step before it read, so the
top is judged even when the lane's run fails. The run ends with both
sign-off verdicts and the own checks' lines, and exits with 0 when both
levels read SIGNOFF PASS or OPEN and every own check passes or is OPEN.
`scripts/own_verdict.py` judges each own check from its log. Flat
timing, the outline check and the targets checks print a PASS or FAIL line
for each item and end with a verdict line; their misses are listed in
`signoff/pending`, one row for each failing item, under the target's name
and the item's, with underscores (`flat_timing.broadcast_setup` for flat
timing's item "broadcast setup"). Such a check is OPEN when the rows name
exactly the items that fail. It fails on a failing item without a row, a
row whose item passes or does not appear, a row without an item, a pass
while rows remain, and a run that stops before its verdict line. Every
other own check passes or fails, and a row under its name fails it.
`make own-checks-selftest` runs `make own-checks` on flat timing with the
timing sessions stood in for, in eight cases (`tests/own_checks/run.sh`),
and the script alone on a check without items in three.
`make -j 2 signoff` builds the top's floorplan and grid beside the lane's
stages. In clean-1 the lane's flow took two hours and its sign-off 35
minutes at `THREADS=12`, and the top's hold stage began 2 h 50 min after
the start and stopped an hour later. Top-28's detailed routing, routed ECO and final stage
took three hours (`runs/runs.csv`), and top-23's DRC check alone 2.7
hours.

On a machine of 47 GB, sign-off's LVS at the top finished only with a
swap file beside the memory (40 GB, `fallocate`, `mkswap`, `swapon`); its
process held up to 24.9 GB resident with other runs beside it. Seven
`--only` runs side by side at the top filled memory and swap on top-21
(the timing check's sessions hold 8 to 12 GB each, the routing and LVS
checks 15 to 23 GB); four at a time fit. On top-22 the LVS check's
process reached 34.4 GB. Each `--only` run copies the layout (about 3 GB
at the top), and the DRC check cuts about 15 GB of window files: on
top-22 the disk filled (2.7 GB were free after 2.8 GB had been freed by
hand), the DRC, goals and routing runs and the flat timing stopped with
errors, and they were run again once the old runs' copies were removed.
So `make signoff` runs the top's checks four at a time with at least 80 GB
of memory and swap, two at a time with 60 GB and one at a time below
(`SIGNOFF_TOP_CORES`).

`build/` holds every generated file and is not committed. Runs use the thread
count of `THREADS` (6 unless set), and the records name the count where it
differed.

## Documents

- `doc/plan.rst`: the specification, with arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, records, ordering and registers.
- `doc/design_review.rst`: review findings and the tests that close them.
- `runs/`: the run table and the records of the runs that decided something.
