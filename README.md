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

![Top of run top-21 after detailed routing: 12 lanes, hub in column 2 of rows 0 and 1 above the candidate pins, L notch to the north-east, the hub-to-lane trunks on M6 (blue) along the channel between rows 0 and 1](runs/top_floorplan.png)

The picture is the routed top of run top-21 (`make top-picture` with `TOP_PICTURE_DB` set to its `6_final.odb`, halved). The trunks to both arms run on M6 (blue) over the lanes beside the channel between rows 0 and 1, and to the north arm on M7 (pink) over lane 1; the empty slots west of the north arm hold top logic, whose nets to the north lanes run on M3 and M4 (green and yellow).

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
`runs/top_route_21.rst`). The top's sign-off runs were `--only` runs,
which record nothing, so `runs/signoff.csv` holds no top figures yet.

The top was built at commit 8c3f07c on lane-14's views (run top-21,
`runs/top_route_21.rst`). That commit changed four things in the top's
flow, each judged first on trials built on the lane's tree-stage views:
the resizer may choose SDFHx1 to x4 for the scan flops (placement -27.8
against -61.6 ps on the trials); each lane's copy of the stall register
takes its clock from its own lane's clock net (those copies had been
clocked up to 280 ps late, over wire buffers from the hub's leaves); the
first balance buffer of a leaf is as strong as its driver (clock pins
over 60 ps at SS on the trial tree 144 to 35); and the tree's buffers are
held from the resizer before repair, since setup repair after the
balance had moved 1,632 gated registers 60 to 80 ps early. The grid is
commit 3c7d538's (the lanes' grid halo at 0.40 um, so that the core's M5
straps reach the rails on the channel between lane rows 0 and 1).
Top-21's figures:

- placement -107.9 ps with ideal clocks (TNS -0.255 ns; the aim is
  -53 ps), three endpoints: the load bus into the bad-shell event register
  and `cand_ready` into two stall copies; the tree -71.2 ps, hold
  -115.7 ps; global route with no overflow; after the hold stage -145.8 ps
  setup and -30.7 ps hold on the global routes; the detailed router
  ends with 0 violations (top-19 left 2 markers at the notch); after
  extraction and the ECO's threshold swaps setup -72.3 ps (TNS -0.377 ns)
  and hold -21.2 ps by the flow's own timing (top-19: -146.9 and
  -34.1 ps).
- Sign-off (`--only` runs, each with its own `--out`, `build/so21`):
  PASS lock, design, bench (16 of 16), coverage (lines 99.7%, branches
  99.4%), mutants (93.3%, control 100%), size (32,162 synthesized cells),
  structure, equiv, rtl, crossings (9 of 9), placement, grid, macros,
  gatesim (24 of 24), power (341.75 mW at TT on the workload, each lane
  counted at its own 27.07 mW), LVS (7 of 7), DRC (below), parasitics,
  corners and
  goals (4 of 4, in a run of its own with the bench, since a run without
  the bench has no figures for it). Levels is open, since the lane's own
  run is open on its size. Slack is open (29 of 36 items): setup
  -72.3 ps at SS (12 of 21,569 endpoints, -0.281 ns in all; top-19:
  -146.9 ps, 134 endpoints), the worst the load bus from
  `u_shell_loader.load_data[254]` into lanes 10 and 11; hold -21.5 ps at
  FF (28 endpoints), -18.1 ps at TT (20) and -16.0 ps at SS (18) in both
  modes (top-19: -29.8, -22.5 and -18.1 ps), all from the ray store into
  the broadcast registers `u_bcast.bcast_*`. IR is open: VDD 5.03%
  (35.2 mV, at lane 11's supply node) and VSS 4.95% (34.6 mV, at lane
  0's) against 2.5% (top-19: VDD 15.08% on the channel's rail); the top's
  own cells read at most 2.4% (0.683 V at the east edge).
  Electrical fails on slew only: 44 pins over 320 ps at SS, 20 at TT
  and 25 at FF (top-19: 149 at SS), at SS the load-bus registers'
  outputs and their first loads; no pin is over its capacitance limit
  any more. The constraint checks pass: sdc (21 of 21), constrained
  (19 of 19) and exceptions (3 of 3).
- Routing and clocks, each in its own run: routing passes all its rule
  and connection items (2,969 s; top-19 had one M6 spacing violation at
  the notch), and its pending row was removed as the check asked.
  Clocks passes 12 of 16 items (4,653 s): port skew passes at SS and
  misses at TT (59.0 ps against 53.3 ps, 2 of 1,099 port registers) and
  FF (57.7 ps, 3), the latest `lane_stall[11]` (top-19: 138 ps at SS, 94
  registers); clock-pin slew reaches 168.7 ps at TT against 60 ps on 53 of
  7,694 pins (top-19: 184.7 ps, 128 pins). Latency 0.889 ns at SS, skew
  0.155 ns.
- DRC at the top passes (3 of 3 items, 4,996 s at `-j 13`), the first
  DRC figure at the top: the check ran the deck on 1,166 of the die's
  5,829 windows, a draw that `--seed` changes, and left 304,505 markers in
  19 rules that stock blocks break too unjudged, as it says. It was run
  after all the other checks, which had filled the machine's 47 GB (with
  seven runs side by side the kernel killed one timing session for
  memory, and the timing, clocks and routing runs were started again).
  Its `tool:` row was removed, as the check asked.
- Own checks on top-21 (`make check-outline check-targets-lane
  check-targets-top check-scan-top`, with `-o` on both final databases):
  the outline check passes (aspect, notch, tiles, pins, layers); the lane
  fills 60.0% of its core; SLVT is 10.4% of the top's own cells (5,981
  of 57,597) and 14.6% of the block (196,517 of 1,346,193); the scan
  flush passes on all six chains (four of 21,480 stages through the 12
  lanes' 48 segments, one of 7,630 and one of 54 hub flops; 7,684 scan
  flops on chains, the reset synchronizers' 10 flops exempt).
- Flat timing (`make flat-timing` with `FLAT_DIR=build/flat_timing21`,
  `FLAT_TOP_NETLIST` and the top's SPEFs from the sign-off run
  `build/so21/timing`, and lane-14's from its sign-off): the whole design
  reads setup -68.3 ps at SS (the broadcast into lane 10's
  `origin[48]`) and hold -67.5 ps at SS and -44.6 ps at FF (into
  `u_sort.record_exit`; top-19: -174.2, -129.9 and -58.6 ps). From the hub
  into the lanes, the broadcast misses setup into lanes 8 to 11 (worst
  -68.3 ps) and the load bus into lanes 2, 3, 10 and 11 (worst -27.3 ps);
  the stall path keeps +292.7 ps of setup and +83.3 ps of hold at FF.
  The compute-domain skew across the hierarchy is 212.0 ps at SS and
  154.2 ps at FF against 100 ps (top-19: 285.1 and 171.9 ps). 8,939
  drivers have no parasitics and 4,059 part of them: a net that crosses
  a lane's edge keeps only its driver's side.

Against top-19 (commit e9406cd, `runs/top_route_19.rst`), top-21 reads
setup -72.3 against -146.9 ps (12 endpoints against 134), hold -21.5
against -29.8 ps, 44 slew pins against 149 and no capacitance miss, and
the detailed router leaves no marker; placement reads worse (-107.9
against -76.1 ps) on three endpoints, which the later stages repair.

The earlier tops: top-17 (`runs/top_route_17.rst`) read setup -89.6 ps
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
| top slack, routed | met at SS and FF | setup -72.3 ps at SS (12 of 21,569 endpoints, -0.281 ns in all); hold -21.5 ps at FF (28 endpoints), -18.1 ps at TT (20) and -16.0 ps at SS (18); top-19: -146.9 ps and -29.8 ps; top-16: -31.7 ps and -5.0 ps | sign-off of top-21 (`--only` run, SPEF of sign-off's own extraction) |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.0 ps | sign-off of lane-10, lane-12 and lane-14 |
| lane hold slack, routed | met at SS and FF | +0.085 ps | sign-off of lane-10, lane-12 and lane-14 |
| lane utilization | 58% | 60.0% of the core after routing (12,474 of 20,788 um2) | lane-10 and lane-14, `scripts/check_targets.tcl` |
| outline | 1.3:1 L, north-east quarter free | 869.076 x 668.520 um, 1.3000, check passes | top-21, `scripts/check_outline.tcl` |
| channels | at most 12 um | 8.208 um between columns, 8.910 um between rows | top-12 floorplan |
| SLVT share | at most 35% of cells | lane 14.8% (15,878 of 107,383); top's own 10.4% (5,981 of 57,597); block 14.6% (196,517 of 1,346,193) | lane-14 and top-21, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | 212.0 ps at SS and 154.2 ps at FF across the hierarchy (top-19: 285.1 and 171.9 ps); lane alone 53.9 ps (latency 322 ps) | flat timing of top-21 and lane-14; sign-off of lane-10 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.208%; top VDD 5.03% and VSS 4.95% at the lanes' supply nodes (fails; top-19: VDD 15.08%), the top's own cells at most 2.4% | sign-off of lane-10; sign-off of top-21 |
| lane power | (none) | 27.1 mW at TT on the workload | sign-off of lane-10, lane-12 and lane-14 |
| top power | (none) | 341.75 mW at TT on the workload, the 12 lanes at their own 27.07 mW each | sign-off of top-21 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,790 flops, all 7,160 flops, flush passes; top: 4 chains through the 12 lanes and two hub chains, all 7,684 scan flops, flush passes, with the reset synchronizers' 10 flops off the chains | lane-10 to lane-14, top-12 to top-21, `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top's setup (top-21): -72.3 ps at SS on 12 endpoints. The load
  bus into lanes 10 and 11 leads: the shell loader's SDFHx1 registers
  `load_data[254]` and `[249]` drive about 26 fF at a 250 ps slew into an
  inverter and seven BUFx3 and BUFx5 repair buffers. Only the registers
  whose estimated paths failed at placement were resized. Next:
  `ray_valid` into the intake (-17.4 ps), `cand_ready` into
  `u_issue.next_key[13]` (-12.1 ps) and the broadcast into lanes 10 and 11
  (-11.3 ps). A global-route stage with setup repair read -100.5 against
  -127.2 ps before the hold chains on a copy of top-21's tree, but was not
  run through and was not kept (`runs/top_route_21.rst`).
- The top's placement misses its aim: -107.9 ps with ideal clocks
  (top-21), against -53 ps, on three endpoints: the load bus into the
  bad-shell event register `u_ctrl_regs.counted[6]` over three long wires,
  and `cand_ready` into the stall copies of lanes 0 and 1.
- The top's hold: -21.5 ps at FF on 28 endpoints, all from the ray store
  into the broadcast registers. The hold stage read -30.7 ps on the
  global routes with 161 inputs refused for setup; whether these
  endpoints lie behind them was not checked.
- Slew at the top: 44 pins over the 320 ps limit at SS, on the load-bus
  registers' outputs and their first loads. The slew repair runs on the
  global routes before the hold chains, and nothing repairs the nets that
  the chains and the detailed routes lengthen.
- IR drop at the top: VDD 5.03% and VSS 4.95% against 2.5% (top-21; top-19:
  VDD 15.08%, on a rail that the grid now reaches). The worst nodes are
  the lanes' supply terminals as the analysis places them; the top's own
  cells read at most 2.4%. Why the lanes' nodes drop 5% was not analysed;
  the VSS figure is the same as top-19's.
- The top's clocks (top-21): port skew 59.0 ps at TT and 57.7 ps at FF
  against 53.3 ps, on two and three registers, the worst the stall copy
  of lane 11, which the balance sets at SS only; clock-pin slew up to
  168.7 ps at TT against 60 ps on 53 pins.
- DRC at the top passed on top-21 on the check's draw of 1,166 of 5,829
  windows; the other windows were not checked in that run.
- The OpenROAD crash is avoided, not understood: on top-18's netlist a
  session that timed global routes after netlist edits crashed in the
  timer (signal 11, ORD-2018), while top-17's netlist passed the same
  steps (`runs/top_route_19.rst`). The hold stage keeps edits and timed
  routes in separate sessions; the clock balance and the slew repair of
  the global-route stage still edit and time in one session, and did not
  crash on top-19 or top-21.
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
- Flat timing (top-21, `build/flat_timing21/summary.txt`) reads hold
  worse than the top's sign-off with the lane's views: -67.5 ps at SS and
  -44.6 ps at FF against -16.0 and -21.5 ps, into the sort network's
  `u_sort.record_exit` registers, as on top-19 (-129.9 and -58.6 ps).
  Setup reads -68.3 ps against -72.3 ps. A net that crosses a lane's edge
  keeps only its driver's side of the parasitics, which makes hold read
  worse than it is by that side's wire delay; the rest of the difference
  was not explained. The compute-domain skew across the hierarchy is
  212.0 ps at SS and 154.2 ps at FF against 100 ps: the hub's registers
  are clocked up to 993 ps at SS and the lanes' from 781 ps.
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
checks 15 to 23 GB); four at a time fit.

`build/` holds every generated file and is not committed. Runs use the thread
count of `THREADS` (6 unless set), and the records name the count where it
differed.

## Documents

- `doc/plan.rst`: the specification, with arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, records, ordering and registers.
- `doc/design_review.rst`: review findings and the tests that close them.
- `runs/`: the run table and the records of the runs that decided something.
