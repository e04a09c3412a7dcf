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
`runs/top_route_21.rst`). The top's sign-off of top-22 ran as `--only`
runs with `--record`, which wrote the top's figures into
`runs/signoff.csv` check by check (the clocks, LVS and DRC runs have no
figure to record and report an error on the record item for that).

The top was last built at commit d84c0bf on lane-14's views (run top-22,
`runs/top_route_22.rst`). That commit repairs slew and capacitance once
more in the hold stage, after its chains and on their global routes: on
top-21 the chains' legalization had pushed the first loads of the shell
loader's registers out of the crowded strip by the shell port, and the
load-bus register `load_data[254]` then drove 34.5 fF at a 379 ps slew,
the worst setup path and the worst slew pin. Top-22 reuses top-21's
placement, tree and global route (their stages' inputs were unchanged),
so its figures up to the global route are top-21's. Top-21 (commit
8c3f07c, `runs/top_route_21.rst`) had made the scan flops resizable
among SDFHx1 to x4, taken each lane's stall copy's clock from its own
lane's clock net, made the first balance buffer of a leaf as strong as
its driver, and held the tree's buffers from the resizer; the grid is
commit 3c7d538's (the lanes' grid halo at 0.40 um). Top-22's figures:

- Placement -107.9 ps with ideal clocks (TNS -0.255 ns; the aim is
  -53 ps), three endpoints: the load bus into the bad-shell event
  register and `cand_ready` into two stall copies; the tree -71.2 ps,
  hold -115.7 ps; global route with no overflow (all top-21's). After the
  hold stage and its two slew passes (251 and 43 nets, no chain cell
  changed) -157.0 ps setup and -30.7 ps hold on the global routes, with
  5 slew pins left (top-21: -145.8 ps, 39 pins). The detailed router
  stops at its pass bound with 6 markers, M6 spacing between two nets
  and the notch's obstruction at x = 434.5 um (top-21: none). After
  extraction and the ECO's threshold swaps setup -26.2 ps (TNS
  -0.230 ns) and hold -19.1 ps by the flow's own timing (top-21: -72.3
  and -21.2 ps).
- Sign-off (`--only` runs with `--record`, each with its own `--out`,
  `build/so22`): PASS lock, design, bench (16 of 16), coverage (lines
  99.7%, branches 99.4%), mutants (93.3%, control 100%), size (32,162
  synthesized cells), structure, equiv, rtl, crossings (9 of 9),
  placement, grid, macros, gatesim (24 of 24), power (341.88 mW at TT on
  the workload, each lane at its own 27.07 mW), LVS (7 of 7),
  parasitics, corners (11 of 11), sdc (21 of 21), constrained (19 of 19)
  and exceptions (3 of 3). Levels is open, since the lane's own run is
  open on its size. Slack is open (29 of 36 items): setup -18.7 ps at SS
  (12 of 21,569 endpoints, -0.077 ns in all; top-21: -72.3 ps), the load
  bus from `u_shell_loader.load_data[215]` into lane 10; hold -19.6 ps
  at FF (29 endpoints), -17.2 ps at TT (20) and -14.9 ps at SS (18) in
  both modes (top-21: -21.5, -18.1 and -16.0 ps), all from the ray store
  into the broadcast registers. Electrical is open on slew at SS only: 6
  pins over 320 ps (top-21: 44 at SS, 20 at TT, 25 at FF), at most
  355.5 ps, on the shell loader's `load_id` registers and their loads.
  IR is open: VDD 5.03% (35.2 mV, at lane 11's supply node) and VSS
  4.95% (34.6 mV, at lane 0's) against 2.5%, as on top-21; the analysis
  puts each lane's 27.07 mW at one node, on the supply strap nearest the
  lane's centre. Clocks passes 12 of 16 items: port skew passes at SS
  (50.6 ps) and misses at TT (55.9 ps against 53.3 ps, 2 of 1,099 port
  registers) and FF (54.7 ps, 2), the latest `lane_stall[11]`; clock-pin
  slew reaches 175.4 ps at TT against 60 ps on 48 of 7,694 pins (top-21:
  168.7 ps, 53 pins). Latency 0.888 ns at SS, skew 0.149 ns.
- Routing and DRC, each in its own run: routing fails on three M6
  spacing violations between wires and the notch's obstruction (the
  detailed router's 6 markers, listed in `signoff/pending`); all its
  other rule and connection items pass (4,182 s; wire length
  1,161,900 um). DRC passes (3 of 3 items, 6,365 s at `-j 10`): the
  check ran the deck on 1,166 of the die's 5,829 windows, a draw that
  `--seed` changes, and left 305,450 markers in 19 rules that stock
  blocks break too unjudged, as it says.
- Own checks on top-22 (`make check-outline check-targets-lane
  check-targets-top check-scan-top`, with `-o` on both final databases):
  the outline check passes (aspect, notch, tiles, pins, layers); the lane
  fills 60.0% of its core; SLVT is 10.2% of the top's own cells (5,933
  of 57,932) and 14.6% of the block (196,469 of 1,346,528); the scan
  flush passes on all six chains (four of 21,480 stages through the 12
  lanes' 48 segments, one of 7,630 and one of 54 hub flops; 7,684 scan
  flops on chains, the reset synchronizers' 10 flops exempt).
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
| top slack, routed | met at SS and FF | setup -18.7 ps at SS (12 of 21,569 endpoints, -0.077 ns in all); hold -19.6 ps at FF (29 endpoints), -17.2 ps at TT (20) and -14.9 ps at SS (18); top-21: -72.3 ps and -21.5 ps; top-16: -31.7 ps and -5.0 ps | sign-off of top-22 (`--only` run with `--record`, SPEF of sign-off's own extraction) |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.0 ps | sign-off of lane-10, lane-12 and lane-14 |
| lane hold slack, routed | met at SS and FF | +0.085 ps | sign-off of lane-10, lane-12 and lane-14 |
| lane utilization | 58% | 60.0% of the core after routing (12,474 of 20,788 um2) | lane-10 and lane-14, `scripts/check_targets.tcl` |
| outline | 1.3:1 L, north-east quarter free | 869.076 x 668.520 um, 1.3000, check passes | top-22, `scripts/check_outline.tcl` |
| channels | at most 12 um | 8.208 um between columns, 8.910 um between rows | top-12 floorplan |
| SLVT share | at most 35% of cells | lane 14.8% (15,878 of 107,383); top's own 10.2% (5,933 of 57,932); block 14.6% (196,469 of 1,346,528) | lane-14 and top-22, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | 205.7 ps at SS and 149.8 ps at FF across the hierarchy (top-21: 212.0 and 154.2 ps); lane alone 53.9 ps (latency 322 ps) | flat timing of top-22 and lane-14; sign-off of lane-10 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.208%; top VDD 5.03% and VSS 4.95% at the lanes' supply nodes, where the analysis puts each lane's whole current (fails; top-19: VDD 15.08%), the top's own cells at most 2.4% on top-21 | sign-off of lane-10; sign-off of top-22 (top-21 for the top's own cells) |
| lane power | (none) | 27.1 mW at TT on the workload | sign-off of lane-10, lane-12 and lane-14 |
| top power | (none) | 341.88 mW at TT on the workload, the 12 lanes at their own 27.07 mW each | sign-off of top-22 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,790 flops, all 7,160 flops, flush passes; top: 4 chains through the 12 lanes and two hub chains, all 7,684 scan flops, flush passes, with the reset synchronizers' 10 flops off the chains | lane-10 to lane-14, top-12 to top-22, `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top's setup (top-22): -18.7 ps at SS on 12 endpoints, the load bus
  from the shell loader's `load_data[215]` into lane 10: an SDFHx1 (in
  SLVT) drives 21.3 fF at a 236 ps slew into an inverter and a chain of
  wire buffers to the far arm. The hold stage's slew repair leaves that
  register within its margin, and nothing after placement sizes it for
  setup. The flow's own final report reads `ray_valid` into
  `u_ray_intake.head_rays[2]` (-26.2 ps) and `cand_ready` into
  `u_issue.next_key[13]` (-20.1 ps) worst; sign-off counts those input
  budgets otherwise. Sizing for setup after the hold stage's slew passes
  read -100.9 against -157.0 ps on the global routes, but changed three
  chain cells and was not kept (`runs/top_route_22.rst`).
- The top's placement misses its aim: -107.9 ps with ideal clocks
  (top-21, shared by top-22), against -53 ps, on three endpoints: the
  load bus into the bad-shell event register `u_ctrl_regs.counted[6]`
  over three long wires, and `cand_ready` into the stall copies of lanes
  0 and 1.
- The top's hold: -19.6 ps at FF on 29 endpoints, all from the ray store
  into the broadcast registers. Each broadcast bit multiplexes eight
  ray-store entries with equally short paths; the hold stage puts one
  chain a round on one entry's branch, since on the global routes the
  shared inputs by the register lack the setup slack for a whole chain
  (61.1 ps at `bcast_tmin[4]/D` there, 146.2 ps after extraction), and
  three rounds do not cover eight branches (`runs/top_route_22.rst`).
  Not yet tried: a partial chain at the shared input, or a hold stage on
  the extracted routes.
- Slew at the top: 6 pins over the 320 ps limit at SS (top-22; TT and FF
  pass), on the shell loader's `load_id` registers and their loads in the
  strip by the shell port, which the hold stage's second slew pass leaves
  over the limit after its own legalization.
- The detailed router leaves 6 markers on top-22 at its pass bound: M6
  spacing between the nets `load_data[258]` and `shell_data[23]` and the
  notch's obstruction, whose west edge stands at x = 434.538 um. Running
  the router again on the routed database kept the same 6 after a pass.
  Sign-off's routing check fails on them (3 places, listed in
  `signoff/pending`); top-21 had none. The obstruction is the notch's
  keep-out, not drawn metal, but the top's abstract leaves the notch free
  for the chip, so the wires must keep their spacing from its edge.
- IR drop at the top: VDD 5.03% and VSS 4.95% against 2.5% (top-22, as
  top-21; top-19: VDD 15.08%, on a rail that the grid now reaches). The
  worst nodes are the lanes' supply terminals, and the analysis puts each
  lane's whole 27.07 mW (38.7 mA) at one node: on the supply strap
  nearest the lane's centre (lane 11's VDD at (791.592, 87.21 um), its
  centre at (793.37, 87.21 um); lane 0's VSS likewise), where the lane
  draws it along 25 straps of each rail. The top's own cells read at most
  2.4% on top-21. How far the top's grid drops at the lanes' straps with
  the current spread over them was not computed.
- The top's clocks (top-22): port skew 55.9 ps at TT and 54.7 ps at FF
  against 53.3 ps, on two registers each, the worst the stall copy of
  lane 11, late; at SS the stall copy of lane 0 is the farthest, 50.6 ps
  early. The balance brings each stall copy within 20 ps of the hub's
  median leaf at SS only, and the port registers' mean is not its aim.
  Clock-pin slew up to 175.4 ps at TT against 60 ps on 48
  pins, on gated leaves whose registers stand in a strip 127 um long along
  the channel between lane rows 0 and 1; a smaller sink-cluster diameter
  did not reach those leaves and was not kept.
- DRC at the top passed on top-22 on the check's draw of 1,166 of 5,829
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
- Flat timing (top-22, `build/flat_timing22/summary.txt`) reads hold
  worse than the top's sign-off with the lane's views: -66.5 ps at SS and
  -43.9 ps at FF against -14.9 and -19.6 ps, into the sort network's
  `u_sort.record_exit` registers, as on top-21 (-67.5 and -44.6 ps).
  Setup reads -66.0 ps, the broadcast into lanes 8 to 11, against the
  top's sign-off's -18.7 ps on the load bus. A net that
  crosses a lane's edge keeps only its driver's side of the parasitics,
  which makes hold read worse than it is by that side's wire delay; the
  rest of the difference was not explained. The compute-domain skew
  across the hierarchy is 205.7 ps at SS and 149.8 ps at FF against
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
  (`flow/top/hold.tcl`) repeats the stage reports of the others.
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
