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

![Top-30 after routing: 12 lanes in five columns of the south band and two of the north arm, the hub in column 1 of the south band above the candidate pins, the notch to the north-east](runs/top_route_30.png)

The picture is the routed top-30 (the outline fixed at RTL freeze, on
lane-19's views; drawn by `flow/top/picture.tcl` and halved): the lanes in
pink, the hub's cells in column 1 of the south band, the ray nets in blue
along the channel from the west ports to the hub, the broadcast and
load-bus trunks along the channels between lane rows, and the notch's
blockage in purple.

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

Top-30 (`runs/top_route_30.rst`) is the top of commit aea4cfd on
lane-19's views. Its placement keeps every cell out of the west margin
beside the lanes of column 0, where clean-1's placer had put the ray
intake and store and its hold stage their chains, so that the stage's
global route overflowed by 98 tracks and `make signoff` stopped
(`runs/signoff_run_1.rst`). Top-30 routed without overflow or router
violation. Its sign-off ran in parts (`--only`, figures in
`runs/top_route_30.rst`): lock, design, size, structure, equiv, rtl,
placement, macros, grid, crossings, LVS, routing, gatesim (24 of 24),
power (394.88 mW), bench, coverage, mutants, goals, parasitics, corners,
sdc, constrained and exceptions pass. Open: setup -68.4 ps at SS on 4
endpoints (`cand_ready` into the stall copies of lanes 10, 11, 2 and 3;
the broadcast, which failed on top-28, passes), slew on the scan-enable
pins of 6 clock-gate clones, IR (VDD 4.70%, VSS 5.08%), port skew (77.8
ps at SS, the stall copies) and clock pin slew (156.4 ps on 86 pins),
and levels (the lane's run is OPEN on size). Hold passes (+1.3 ps at FF).
DRC did not run to its end (stopped after 92 of 1,166 windows at one
window at a time). The own checks pass on top-30's databases, three of
them after fixes of their own (commits 769be07 and cea2363), but for flat
timing, which is OPEN on its five
listed items (skew 216.9 ps at SS, broadcast setup -27.7 ps, load bus
setup -27.2 ps, whole design setup -45.2 ps and hold -81.6 ps).

`make signoff` has not yet run to its end from a clean checkout. Its run
clean-1 (the flow of commit 0ce12a3 from an empty build folder) rebuilt
lane-19 exactly and read SIGNOFF OPEN on the lane, with 26 checks passed
and size open, then stopped in the top's hold stage. Top-30 ran from
placement in clean-1's build folder, whose lane is lane-19 to the last
digit, and was judged by separate `signoff run --only` runs and make
targets, not by one `make signoff`.

Figures name their run in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 59 | testbench `latency` (lane-19's sign-off) |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 108,180 (112,375 with buffers and ties); top own 32,391 | sign-off of lane-19; sign-off of top-30 (size check); lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -25.0 ps | lane-18, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -30.2 ps | top-30, ideal clocks, SS |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.1 ps (lane-18: +1.1 ps) | sign-off of lane-19 |
| lane hold slack, routed | met at SS and FF | +0.1 ps at FF (lane-18: +2.4 ps) | sign-off of lane-19 |
| top slack, routed | met at SS and FF | setup -68.4 ps at SS on 4 endpoints (fails), hold +1.3 ps at FF, on lane-19's derated views | sign-off of top-30 (`--only` chains) |
| lane utilization | 58% | 56.2% after routing (14,100.2 of 25,227.8 um2 in sign-off's count) | sign-off of lane-19 (lane-18: 56.2% by `make check-targets-lane`) |
| outline | 1.3:1 L, north-east quarter free, fixed at RTL freeze | 867.672 x 667.440 um (the frozen outline), 1.3000, check passes on the routed database | top-30, `make check-outline` |
| channels | at most 12 um | 8.208 um between lanes' columns, 8.370 um between rows | top-27t floorplan |
| SLVT share | at most 35% of cells | lane 15.7%; top's own cells 11.1% (6,823 of 61,281); block 15.6% (239,743 of 1,541,361) | top-30, `make check-targets-top` |
| clock skew | at most 100 ps across the hierarchy | 216.9 ps at SS and 133.0 ps at FF (top-30, fails; top-28: 214.3 and 117.9 ps); lane alone 111.3 ps at SS (lane-19; lane-18: 111 ps, clock arrivals from 268.7 ps at `u_face.h[11][5]`, the next 291.7 ps, to 379.7 ps at `u_face.dz1[11]`; lane-16: 78.0 ps) | flat timing of top-30 on lane-19; sign-offs of lane-18 and lane-19 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.236%; top VDD 4.70% and VSS 5.08% at the lanes' supply nodes (fails; on top-28 the top's own cells at most 2.0%) | sign-off of lane-19; sign-off of top-30 |
| lane power | (none) | 31.37 mW at TT on the workload (lane-18: 31.36 mW) | sign-off of lane-19 |
| top power | (none) | 394.88 mW at TT on the workload, the lanes at lane-19's 31.37 mW each (top-28: 394.81 mW) | sign-off of top-30 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,982 flops, all 7,928 flops, flush passes (lane-19); top: 7,689 of 7,695 flops on two chains and the 48 lane segments on four, the six reset synchronizer flops exempt, flush passes (top-30) | `make check-scan-lane`, `make check-scan-top` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top on this RTL and outline is not signed off. Top-30, on lane-19's
  views: setup -68.4 ps at SS on 4 endpoints, all from the input
  `cand_ready` into the stall copies beside lanes 10, 11, 2 and 3, whose
  own clock buffers clock them up to 45.6 ps before the arrival from which
  the port budget counts; port skew 77.8 ps at SS on the same copies;
  slew up to 621 ps on the scan-enable pins of six clock-gate clones, whose
  nets no repair after placement sees, since the functional mode holds
  `scan_en` by case analysis; IR and clock pin slew as in
  `signoff/pending`. The broadcast into lanes 10 and 11 passes now that
  the ray store stands at the hub. `flow/pending/place_broadcast_roots.patch`
  (two trials at placement on top-28) is not in the flow and is not needed
  for the broadcast on top-30. It applies to `flow/top/place.tcl` of
  commits 4201a78 to da5ad69, not to the current script.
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
- Flat timing of top-30 is OPEN on its five listed items: skew 216.9 ps
  at SS and 133.0 ps at FF, broadcast setup -27.7 ps and load bus setup
  -27.2 ps at SS into lane 10, whole design setup -45.2 ps at SS (the
  `cand_ready` path) and hold -81.6 ps at SS and -68.1 ps at FF into
  `u_sort.record_exit`.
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
- No `make signoff` has run to its end. Top-30, with the west margin
  kept free, went through the hold stage that stopped clean-1 and on to
  GDS, and was judged by separate `--only` runs and make targets. Its DRC
  check cut the layout into 1,166 windows and judged 92 in 65 minutes with
  one job, so at the four jobs that `make signoff` gives the top's checks
  it would take about 3.5 hours.
- `runs/signoff.csv` holds the top's figures from top-23's whole run. The
  later tops, top-30 too, were judged in `--only` runs, which were not
  recorded, so the top's record check is listed as open until a whole run
  of the current top renews the file.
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
minutes at `THREADS=12`. Top-30's flow from placement to its final stage
took 1 h 46 min at `THREADS=12`, and its `--only` checks took up to 57
minutes each, five of them side by side (`runs/top_route_30.rst`).
Top-23's DRC check alone took 2.7 hours.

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
