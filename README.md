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

![Top of run top-22 after detailed routing: 12 lanes, hub in column 2 of rows 0 and 1 above the candidate pins, L notch to the north-east, the hub-to-lane trunks on M6 (blue) along the channel between rows 0 and 1](runs/top_floorplan.png)

The picture is the routed top of run top-22 (`make top-picture` with `TOP_PICTURE_DB` set to its `6_final.odb`, halved). The trunks to both arms run on M6 (blue) over the lanes beside the channel between rows 0 and 1, and to the north arm on M7 (pink) over lane 1; the empty slots west of the north arm hold top logic, whose nets to the north lanes run on M3 and M4 (green and yellow).

## Status

The design is **not signed off**. RTL, testbench and constraints are complete,
and the RTL is frozen at commit cfdaf3b (`doc/plan.rst`, RTL freeze, which
lists the five later changes and their reasons; the latest, commit bb40ed0,
takes `shell_valid` out of the shell loader's load-bus enables after
top-17's sign-off missed setup there). The outline grew by
1.4 x 1.1 um after the freeze, so that the lanes' pins lie on the top's
tracks (`doc/plan.rst`, Physical plan).

The lane is built by the committed flow to GDS with its abstract and timing
views. Run lane-14 (commit df79f47, on a new machine) gave the same figures
as lane-10, lane-11 and lane-12 at every stage, and a full `signoff run` on
it reads OPEN: 25 checks pass, and its size is open (`runs/signoff.csv`,
written by that run's `--record` with the same values as lane-10's;
`runs/top_route_21.rst`); it was run again on lane-14 after the lane's
GDS was streamed anew with the same content but a new date (OPEN again,
25 checks passing, size open; `runs/top_route_23.rst`). The top's sign-off of top-23 ran as `--only`
runs with `--record`, which wrote the top's figures into
`runs/signoff.csv` check by check (the clocks, LVS and DRC runs have no
figure to record and report an error on the record item for that).

The top was last built at commit 3c9e9dd on lane-14's views (run top-23,
`runs/top_route_23.rst`). That commit adds a routed ECO stage
(`flow/top/eco_route.tcl`) after the ECO's threshold swaps: on the
routed database with extracted parasitics it sizes up the slowest cell of
each path near the setup limit and the drivers of nets near the slew
limit, puts hold chains of whole cells at inputs whose setup slack takes
them, and routes the touched nets again. It also closes the M7 and M6
tracks by the notch's edges on which the router had left top-22's six
spacing markers. Top-23 reuses top-22's placement, tree, global route and
hold stage (their stages' inputs were unchanged but for a comment), so its
figures up to the hold stage are top-22's (placement -107.9 ps, the tree
-71.2 ps and hold -115.7 ps, on the global routes after the hold chains
-157.0 ps setup and -30.7 ps hold). Top-23's figures:

- Detailed route: no marker left (1,324 s on 12 threads; top-22: 6 at
  the notch). After the threshold swaps setup -26.1 ps and hold -19.0 ps
  by the flow's own timing. The routed ECO (850 s) sized up 10 cells
  (`load_data[215]` and `[251]`, four `load_id` registers and four
  buffers) and put 118 hold cells at 118 inputs, among them the
  broadcast registers' shared D pins, and routed 260 nets again without
  a marker. The final report reads hold +10.0 ps, no pin over the slew
  limit, and setup -25.1 ps only on input ports (`ray_valid`), whose
  budgets sign-off counts otherwise.
- Sign-off (`--only` runs with `--record`, each with its own `--out`,
  `build/so23`): PASS lock, design, size (32,162 synthesized cells),
  structure, equiv, rtl, crossings (9 of 9), placement, grid, macros,
  gatesim (24 of 24), parasitics, corners (11 of 11), sdc (21 of 21),
  constrained (19 of 19) and exceptions (3 of 3). Hold passes in both
  modes at every corner (worst +8.4 ps; top-22: -19.6 ps at FF), and
  electrical passes (no slew pin over 320 ps; top-22: 6 at SS); both
  report only that their pending rows are to be removed, as they now are.
  Setup misses by 4.7 ps at SS on 3 of 21,569 endpoints (-0.012 ns in
  all; top-22: -18.7 ps on 12), all `u_ray_intake.head_rays[0]` to `[2]`
  from the input `ray_valid`. Clocks pass 12 of 16 items, as on top-22:
  port skew 55.8 ps at TT and 54.7 ps at FF against 53.3 ps
  (`lane_stall[11]`), clock-pin slew 175.4 ps at TT on 48 pins.
  Routing passes (no marker; top-22: three M6 spacings at the notch),
  LVS passes (7 of 7), and DRC passes on the check's draw of 1,166 of
  5,829 windows, leaving 305,418 markers in 19 rules that stock blocks
  break too unjudged, as it says.
  Power passes (341.89 mW at TT on the workload, each lane at its own
  27.07 mW), and IR is open as on top-22: VDD 5.03% at lane 11's supply
  node and VSS 4.95% at lane 0's, against 2.5%; the top's own cells read
  at most 2.43%. Levels is open, since the lane's own run is open on its
  size. (A first power and IR run read the lanes with no power, while
  the lane's sign-off folder was being rewritten; it was run again,
  `runs/top_route_23.rst`.)
  The function checks (bench, coverage, mutants, goals) read only the RTL
  and the bench, which top-23 did not change; they stand from top-22's
  sign-off (`runs/top_route_22.rst`).
- Own checks on top-23 (`make check-outline check-targets-top
  check-scan-top`, with `-o` on both final databases): the outline check
  passes; SLVT is 10.2% of the top's own cells (5,941 of 58,050) and 14.6%
  of the block (196,477 of 1,346,646); the scan flush passes on all six
  chains (7,684 scan flops on chains, the reset synchronizers' 10 flops
  exempt). Flat timing (`make flat-timing` with
  `FLAT_DIR=build/flat_timing23` and the top's netlist and SPEFs from
  `build/so23/timing`, the lane's from its new sign-off; 1,161 s at SS
  and 817 s at FF, one corner at a time) reads as on top-22: setup
  -66.2 ps at SS (the broadcast into lane 8's `origin[9]`), hold -66.5 ps
  at SS and -43.9 ps at FF (into `u_sort.record_exit`); the load bus
  -26.3 ps into lanes 2 and 3 and +8.4 ps into lanes 10 and 11; the stall
  path +291.4 ps setup and +83.4 ps hold at FF; compute-domain skew
  205.6 ps at SS and 149.8 ps at FF.

Top-22 (commit d84c0bf, `runs/top_route_22.rst`) had these figures:

- Flat timing (`make flat-timing` with `FLAT_DIR=build/flat_timing22`,
  `FLAT_TOP_NETLIST` and the top's SPEFs from the sign-off run
  `build/so22/timing`, and lane-14's from its sign-off; 898 s at SS and
  847 s at FF, one corner at a time): the whole design reads setup
  -66.0 ps at SS (the broadcast into lane 8's `origin[9]`) and hold
  -66.5 ps at SS and -43.9 ps at FF (into `u_sort.record_exit`; top-21:
  -68.3, -67.5 and -44.6 ps). From the hub into the lanes, the broadcast
  misses setup into lanes 8 to 11 (worst -66.0 ps) and the load bus into
  lanes 2 and 3 (-25.7 ps; lanes 10 and 11 now +8.5 ps against -24.2 ps);
  the stall path keeps +291.4 ps of setup and +83.4 ps of hold at FF.
  The compute-domain skew across the hierarchy is 205.7 ps at SS and
  149.8 ps at FF against 100 ps (top-21: 212.0 and 154.2 ps). 8,939
  drivers have no parasitics and 4,082 part of them: a net that crosses
  a lane's edge keeps only its driver's side.
- Sign-off of top-22: setup -18.7 ps at SS on the load bus, hold -19.6 ps
  at FF from the ray store into the broadcast registers, 6 slew pins at
  SS, IR VDD 5.03% and VSS 4.95% at the lanes' supply nodes, routing
  failing on the router's 6 markers at the notch; DRC passed on the
  check's draw of 1,166 of 5,829 windows.

The earlier tops: top-21 (commit 8c3f07c, `runs/top_route_21.rst`) read
setup -72.3 ps and hold -21.5 ps at sign-off, with 44 slew pins at SS and
DRC passing on the check's 1,166 windows; top-19 (commit e9406cd,
`runs/top_route_19.rst`) setup -146.9 ps, hold -29.8 ps and 149 slew
pins; top-17 (`runs/top_route_17.rst`) setup -89.6 ps
and hold -28.9 ps; top-16 (flow e256c63) setup -31.7 ps, hold -5.0 ps
and 23 slew pins; top-15 (flow 9f82bbc, `runs/top_route_14.rst`) setup
-31.6 ps and hold -24.2 ps with 8 router markers at the notch; top-14 was
the first top placed on the views of the lane as built. Figures name
their run in `runs/runs.csv`; the lane's figures below come from commit
de3774b's flow (lane-10, rebuilt as lane-11, lane-12 and lane-14), the
others from the run named.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 58 | testbench `latency`, sign-off of lane-10 |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 99,358, top own 32,174 (4,567.2 um2) | synthesis of lane-10 (and lane-11 and lane-12, the same netlist) and of the top at bb40ed0; lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -47.6 ps | lane-10, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -107.9 ps, 3 endpoints (top-19: -76.1 ps, top-17: -53.3 ps) | top-21, ideal clocks, SS |
| top slack after the tree | met at SS and FF | setup -71.2 ps, hold -115.7 ps (top-19: -88.4 ps, -182.7 ps) | top-21, placement parasitics |
| top slack, routed | met at SS and FF | setup -4.7 ps at SS (3 of 21,569 endpoints, -0.012 ns in all, from the input `ray_valid`); hold met, worst +8.4 ps; top-22: -18.7 ps and -19.6 ps; top-21: -72.3 ps and -21.5 ps | sign-off of top-23 (`--only` run with `--record`, SPEF of sign-off's own extraction) |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.0 ps | sign-off of lane-10, lane-12 and lane-14 |
| lane hold slack, routed | met at SS and FF | +0.085 ps | sign-off of lane-10, lane-12 and lane-14 |
| lane utilization | 58% | 60.0% of the core after routing (12,474 of 20,788 um2) | lane-10 and lane-14, `scripts/check_targets.tcl` |
| outline | 1.3:1 L, north-east quarter free | 869.076 x 668.520 um, 1.3000, check passes | top-23, `scripts/check_outline.tcl` |
| channels | at most 12 um | 8.208 um between columns, 8.910 um between rows | top-12 floorplan |
| SLVT share | at most 35% of cells | lane 14.8% (15,878 of 107,383); top's own 10.2% (5,941 of 58,050); block 14.6% (196,477 of 1,346,646) | lane-14 and top-23, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | 205.6 ps at SS and 149.8 ps at FF across the hierarchy (top-22: 205.7 and 149.8 ps; top-21: 212.0 and 154.2 ps); lane alone 53.9 ps (latency 322 ps) | flat timing of top-23 and lane-14; sign-off of lane-10 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.208%; top VDD 5.03% and VSS 4.95% at the lanes' supply nodes, where the analysis feeds each lane's current in at the middle of its supply straps (fails; top-19: VDD 15.08%), the top's own cells at most 2.43% | sign-off of lane-10; sign-off of top-23 |
| lane power | (none) | 27.1 mW at TT on the workload | sign-off of lane-10, lane-12 and lane-14 |
| top power | (none) | 341.89 mW at TT on the workload, the 12 lanes at their own 27.07 mW each | sign-off of top-23 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,790 flops, all 7,160 flops, flush passes; top: 4 chains through the 12 lanes and two hub chains, all 7,684 scan flops, flush passes, with the reset synchronizers' 10 flops off the chains | lane-10 to lane-14, top-12 to top-23, `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top's setup (top-23): -4.7 ps at SS on 3 endpoints,
  `u_ray_intake.head_rays[0]` to `[2]` from the input `ray_valid`, whose
  budget takes 0.427 ns after the clock reaches the port's register. The
  path runs through two of the placer's buffers to an INVx1 that takes
  75.5 ps driving 2.1 fF, then a NOR2x2 at a 78.7 ps slew; the routed ECO
  sizes only the slowest-slewing cell of a path, here the NOR2x2, which
  has no stronger master. The flow's own final report reads this path
  -25.1 ps with its own input budget.
- The top's placement misses its aim: -107.9 ps with ideal clocks
  (top-21, shared by top-22), against -53 ps, on three endpoints: the
  load bus into the bad-shell event register `u_ctrl_regs.counted[6]`
  over three long wires, and `cand_ready` into the stall copies of lanes
  0 and 1.
- IR drop at the top: VDD 5.03% and VSS 4.95% against 2.5% (top-23, as
  top-22 and top-21; top-19: VDD 15.08%, on a rail that the grid now
  reaches). The worst nodes are the lanes' supply terminals; the top's
  own cells read at most 2.43%. Read in OpenROAD's power-grid source,
  which the check runs, and not measured: an instance's supply pin gets
  one node at the pin's average position, joined by 1 mOhm edges to a
  node at the middle of each of the pin's shapes. Each lane's 27.07 mW
  (38.7 mA) thus enters the top's grid at the middle of its 26 M5 supply
  straps, on one row across the lane (lane 11's node at (791.592,
  87.21 um), its centre at (793.37, 87.21 um)), where the lane draws it
  along the straps' 155 um. How far the drop falls with the current
  spread along them has not been computed.
- The top's clocks (top-23, as top-22): port skew 55.8 ps at TT and 54.7 ps at FF
  against 53.3 ps, on two registers each, the worst the stall copy of
  lane 11, late; at SS the stall copy of lane 0 is the farthest, 50.6 ps
  early. The balance brings each stall copy within 20 ps of the hub's
  median leaf at SS only, and the port registers' mean is not its aim.
  Clock-pin slew up to 175.4 ps at TT against 60 ps on 48
  pins, on gated leaves whose registers stand in a strip 127 um long along
  the channel between lane rows 0 and 1; a smaller sink-cluster diameter
  did not reach those leaves and was not kept.
- DRC at the top passed on top-23 on the check's draw of 1,166 of 5,829
  windows; the other windows were not checked in that run.
- The OpenROAD crash is avoided, not understood: on top-18's netlist a
  session that timed global routes after netlist edits crashed in the
  timer (signal 11, ORD-2018), while top-17's netlist passed the same
  steps (`runs/top_route_19.rst`). The hold stage keeps its chain edits
  and its timed routes in separate sessions; the clock balance and the
  slew repair of the global-route stage, and since top-22 the slew
  repair in the hold stage's report step, edit and time in one session,
  and did not crash on top-19, top-21 or top-22.
- The lane's input buffers stand up to 100 um from their pins (lane-10's
  `input434` for `load_data[4]`), so its timing view gives 124 of 544 pins
  over 10 fF and up to 22.6 fF. Lane-13 set each port buffer on the free
  sites nearest its pin before placement: its tree-stage view gave the
  data pins at most 3.5 fF (median 1.8 fF), placement -26.2 ps and the
  tree -19.3 ps, but global routing stopped with congestion (GRT-0232)
  and the change was not kept; packing 532 buffers along the pin edge is
  the likely cause, not yet confirmed from the congestion map
  (`runs/top_route_20.rst`). A top trial on lane-13's early views still
  missed setup by 279.8 ps on the load bus after the hold stage, so the
  pins' load is not what limits that bus.
- Flat timing (top-23, `build/flat_timing23/summary.txt`) reads hold
  worse than the top's sign-off with the lane's views: -66.5 ps at SS and
  -43.9 ps at FF against +16.3 and +8.4 ps, into the sort network's
  `u_sort.record_exit` registers, as on top-22 and top-21 (-67.5 and
  -44.6 ps). Setup reads -66.2 ps, the broadcast into lanes 8 to 11,
  against the top's sign-off's -4.7 ps on the input `ray_valid`. A net that
  crosses a lane's edge keeps only its driver's side of the parasitics,
  which makes hold read worse than it is by that side's wire delay; the
  rest of the difference was not explained. The compute-domain skew
  across the hierarchy is 205.6 ps at SS and 149.8 ps at FF against
  100 ps: the hub's registers are clocked up to 986 ps at SS and the
  lanes' from 781 ps.
- The lane's hold at sign-off is +0.085 ps, which leaves no margin for the
  4 to 6 ps by which flat timing can read hold inside a block worse.
- The lane is 95,539 cells against the specification's limit of 81,000
  (1.5 times 54,000), listed in `signoff/pending`. The F19 datapath needs
  them (`doc/plan.rst`, Size and lane count).
- With 12 lanes four of the outline's 16 lane slots are empty.
- Mutants that survive the draw: top 16 (a ray-intake condition) and 23 (the
  first stage of the APB side's copy of the compute reset), lane 8, 90 and
  91, which the testbench's author judged equivalent or not observable
  against the specification. The specification does not state the release
  delay of the STATUS reset bit, nor that broadcast data is held between
  pulses, which would make 23 and 91 testable.
- The four-state reset check runs in Icarus, which takes the else branch on
  an unknown condition, so a missing reset can hide behind it (a missing APB
  reset did). It proves that no unknown reaches a control output, not that
  every flop is reset.
- Flat timing reads each level's SPEF; OpenSTA keeps one parasitic network a
  net, so a net that crosses a lane pin keeps only the top's side.
- The one-ulp widening does not cover the F19 rounding error (up to 2.9 ulps
  in the model), as `doc/plan.rst` says.
- `rtl/rtu_f19_add.sv` and `rtl/rtu_f32_sub.sv` share a two-path adder at two
  widths, the divider and square root share their recurrence step, and
  `flow/lane/views.tcl` and `flow/top/views.tcl` share their constraint
  filter (`duplicates`); each pair could be one. `flow/top/global_route.tcl`
  and `flow/top/detail_route.tcl` repeat the shape of the shared stages,
  the first with the lane stand-ins (`flow/top/routes.tcl`) and a second
  clock balance, the second with a bounded pass count; the hold stage
  (`flow/top/hold.tcl`) repeats the stage reports of the others. The
  routed ECO (`flow/top/eco_route.tcl`) repeats the slew report reading of
  `flow/top/eco.tcl` and the path reading of `flow/top/hold_fix.tcl`;
  sharing them would change those stages' scripts and run them again.
- `make signoff` and `make own-checks` have not run end to end.
- At the top, legalization and the clock tree go through two wrappers in
  `flow/top/open.tcl` (a 300 um legalization window, and macro clusters of
  at most 50 um), and the grid stage does not run `check_power_grid`, which
  took 18 minutes; sign-off's grid check stands in for it.
- CI takes about 20 minutes, mostly the mutant draw at the top.

## Using it

The sign-off tool is the machine's `signoff` command (version 1.6d), and only
its SIGNOFF PASS is a sign-off. The flow needs OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenSTA (`sta`), KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test; lock, design, bench, mutants and coverage at both levels; the lane through global placement with its early sign-off and floorplan check (and that check's bad-input test); the top's early sign-off |
| `make lane` | the lane to GDS, with its abstract and a Liberty view for each corner |
| `make top` | the top to GDS with its abstract and a Liberty view for each corner, on the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the lane and then the top, and our own checks |
| `make own-checks` | four-state reset simulation, utilization and SLVT share, scan flush at both levels, outline and channels, flat timing, each with its bad-input test |
| `python3 model/gen_cases.py --lanes 12` | regenerates the test vectors in `tests/cases` |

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

`build/` holds every generated file and is not committed. Runs use the thread
count of `THREADS` (6 unless set), and the records name the count where it
differed.

## Documents

- `doc/plan.rst`: the specification, with arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, records, ordering and registers.
- `doc/design_review.rst`: review findings and the tests that close them.
- `runs/`: the run table and the records of the runs that decided something.
