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

![Top of run top-19 after detailed routing: 12 lanes, hub in column 2 of rows 0 and 1 above the candidate pins, L notch to the north-east, the hub-to-lane trunks on M6 (blue) along the channel between rows 0 and 1](runs/top_floorplan.png)

The picture is the routed top of run top-19 (`make top-picture` with `TOP_PICTURE_DB` set to its `6_final.odb`, halved). The trunks to both arms run on M6 (blue) over the lanes beside the channel between rows 0 and 1, and to the north arm on M7 (pink) over lane 1; the empty slots west of the north arm hold top logic, whose nets to the north lanes run on M3 and M4 (green and yellow).

## Status

The design is **not signed off**. RTL, testbench and constraints are complete,
and the RTL is frozen at commit cfdaf3b (`doc/plan.rst`, RTL freeze, which
lists the five later changes and their reasons; the latest, commit bb40ed0,
takes `shell_valid` out of the shell loader's load-bus enables after
top-17's sign-off missed setup there). The outline grew by
1.4 x 1.1 um after the freeze, so that the lanes' pins lie on the top's
tracks (`doc/plan.rst`, Physical plan). The lane
is built by the committed flow to GDS with its abstract and timing views
(run lane-12, with the same figures as lane-10 and lane-11 at every stage),
and a full `signoff run` on it reads OPEN: 26 checks pass, and its size is
open (`runs/top_route_18.rst`; lane-10's runs in `runs/lane_signoff.rst`
and `runs/signoff.csv`).

The head's flow differs from top-19's in one stage: the top's grid
(commit 3c7d538, the lanes' grid halo, for the IR drop below), which has
been run only to the grid stage and in a trial to the hold stage
(`runs/top_route_20.rst`). A lane run with the port buffers at the pins
failed global routing and was not kept (lane-13, the same record).

The top builds from the committed files again (run top-19, commit e9406cd,
`runs/top_route_19.rst`). With the shell loader's change, OpenROAD had
crashed in the timer whenever a session timed global routes after the
netlist had been edited (runs top-18 and top-18x, `runs/top_route_18.rst`),
so the hold chains are now planned in sessions that time the routes and
put in by sessions that time nothing (`flow/top/hold.tcl`). Top-19's
figures:

- placement -76.1 ps with ideal clocks (the aim is -53 ps); the tree
  -88.4 ps, hold -182.7 ps; global route with no overflow; after the hold
  stage setup -279.7 ps and hold -15.6 ps on the global routes; the
  detailed router leaves 2 markers (one place, `shell_data[37]` against
  the notch's obstruction); after extraction and the ECO's threshold
  swaps setup -146.9 ps and hold -34.1 ps by the flow's own timing.
- Sign-off (`--only` runs, each with its own `--out`, `build/so19`):
  PASS size, structure, equiv, rtl, placement, macros, grid, crossings
  (9 of 9), gatesim (24 of 24), power (341.6 mW at TT on the workload,
  each lane counted at its own 27.1 mW), parasitics, corners and LVS
  (7 of 7). Slack is open: setup -146.9 ps at SS (134 of 21,569
  endpoints, -5.88 ns in all; 117 are the load bus from the shell
  loader's registers into the lanes' pins, worst into the far lanes 2,
  3, 10 and 11), hold -29.8 ps at FF (35 endpoints, most inside the sort
  network), -22.5 ps at TT and -18.1 ps at SS. Electrical fails: 149 pins
  over the 320 ps slew limit at SS and one register output over its
  capacitance limit, all on the load bus. IR fails: VDD 15.1% and VSS
  4.9% against 2.5%, the VDD drop on one rail at the top of the channel
  between lane rows 0 and 1, which the grid's straps do not reach.
  The constraint checks pass: sdc (21 of 21), constrained (19 of 19) and
  exceptions (3 of 3), the first figures for them at the top.
- Routing and clocks, each in its own run: the routing check, a `tool:`
  row since top-13 (its process was killed at 41.2 GB), now runs in
  tiles below 5 GB and finished (4,087 s): 5 of 6 items pass, and one M6
  spacing violation stands at the notch's inner corner, the wire of
  `shell_data[37]` against the notch's obstruction, where the detailed
  router left its 2 markers. The clocks check finished at the top for the
  first time (4,317 s) and fails 5 of 16 items: port skew 138 ps at SS
  against 53.3 ps (94 of 1,099 port registers, worst `lane_stall[3]`),
  114 ps at TT and 99 ps at FF, and clock-pin slew up to 184.7 ps at TT
  against 60 ps (128 of 7,694 pins). DRC (a `tool:` row since top-13,
  killed at 43.8 GB) now cuts the GDS into 1,166 windows and runs KLayout
  on each; a first try at `-j 6` had checked 64 windows after 10 minutes
  and was stopped, and a second at `-j 13` had checked 335 of 1,166
  windows after 46 minutes when its machine was shut down; top-19's build
  went with it, so the check has no figure yet.
- Own checks on top-19: the outline check passes (aspect, notch, tiles,
  pins, layers); SLVT is 10.6% of the top's own cells (6,227 of 58,568)
  and 14.6% of the block (196,763 of 1,347,164); the scan flush passes
  on all six chains (the lanes' 48 segments on four, the hub's 7,684 scan
  flops on two, the reset synchronizers' 10 flops exempt)
  (`make check-outline`, `make check-targets-top`, `make check-scan-top`,
  each with `-o` on the final databases so that make rebuilt nothing).
- Flat timing (`make flat-timing` with `FLAT_DIR=build/flat_timing19`,
  `FLAT_TOP_NETLIST` and the top's SPEFs from the sign-off run
  `build/so19/timing`, and lane-12's from its sign-off): the whole design
  reads setup -174.2 ps at SS (the load bus into lane 3's
  `u_buffer.shadow_low_bad`) and hold -129.9 ps at SS and -58.6 ps at FF
  (into `u_sort.record_exit[46]`). From the hub into the lanes, the load
  bus misses setup in lanes 2, 3, 4, 5, 8, 9, 10 and 11 (worst -174.2 ps)
  and the broadcast in lanes 8 to 11 (worst -67.0 ps); the stall path
  keeps +140.8 ps and hold into the lanes keeps +9.5 ps at FF. The
  compute-domain skew across the hierarchy is 285.1 ps at SS and
  171.9 ps at FF against 100 ps. 8,926 drivers have no parasitics or part
  of them: a net that crosses a lane's edge keeps only its driver's side.

Against top-17 (the last top before the shell loader's change, built on an
earlier machine whose build is gone; `runs/top_route_17.rst`), top-19 reads
setup -146.9 against -89.6 ps, hold -29.8 against -28.9 ps and 149 slew
pins against 2. The shell port is no longer the limiter; the load bus to
the far lanes is, on register outputs whose routes carry over twice the
wire that placement estimated.

The earlier tops: top-16 (flow e256c63) read setup -31.7 ps, hold -5.0 ps
and 23 slew pins; top-15 (flow 9f82bbc, `runs/top_route_14.rst`) setup
-31.6 ps and hold -24.2 ps with 8 router markers at the notch; top-14 was
the first top placed on the views of the lane as built (top-12 and top-13
were placed on lane-8's lighter views, which is why sign-off found slews
that the flow had not seen). The full sign-off run on top-13 passed lock,
design, bench, coverage, size, structure, equiv, gatesim, mutants, rtl and
crossings. Figures name their run in `runs/runs.csv`; the lane's figures
below come from commit de3774b's flow (lane-10, rebuilt as lane-11 and
lane-12), the others from the run named.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 58 | testbench `latency`, sign-off of lane-10 |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 99,358, top own 32,174 (4,567.2 um2) | synthesis of lane-10 (and lane-11 and lane-12, the same netlist) and of the top at bb40ed0; lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -47.6 ps | lane-10, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -76.1 ps (top-17: -53.3 ps, top-15: -65.8 ps) | top-19, ideal clocks, SS |
| top slack after the tree | met at SS and FF | setup -88.4 ps, hold -182.7 ps (top-17: -150.7 ps, -274.6 ps) | top-19, placement parasitics |
| top slack, routed | met at SS and FF | setup -146.9 ps at SS (134 of 21,569 endpoints, -5.88 ns in all); hold -29.8 ps at FF (35 endpoints), -22.5 ps at TT (8) and -18.1 ps at SS (4); top-17: -89.6 ps and -28.9 ps; top-16: -31.7 ps and -5.0 ps | sign-off of top-19 (`--only` run, SPEF of sign-off's own extraction) |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.0 ps | sign-off of lane-10 and of lane-12 |
| lane hold slack, routed | met at SS and FF | +0.085 ps | sign-off of lane-10 and of lane-12 |
| lane utilization | 58% | 60.0% of the core after routing (12,474 of 20,788 um2) | lane-10, `scripts/check_targets.tcl` |
| outline | 1.3:1 L, north-east quarter free | 869.076 x 668.520 um, 1.3000, check passes | top-19, `scripts/check_outline.tcl` |
| channels | at most 12 um | 8.208 um between columns, 8.910 um between rows | top-12 floorplan |
| SLVT share | at most 35% of cells | lane 14.8% (15,878 of 107,383); top's own 10.6% (6,227 of 58,568); block 14.6% (196,763 of 1,347,164) | lane-11 and top-19, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | 285.1 ps at SS and 171.9 ps at FF across the hierarchy (top-15: 254.2 and 169.1 ps); lane alone 53.9 ps (latency 322 ps) | flat timing of top-19 and lane-12; sign-off of lane-10 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.208%; top VDD 15.08% and VSS 4.95% (fails) | sign-off of lane-10; sign-off of top-19 |
| lane power | (none) | 27.1 mW at TT on the workload | sign-off of lane-10 and of lane-12 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,790 flops, all 7,160 flops, flush passes; top: 4 chains through the 12 lanes and two hub chains, all 7,684 scan flops, flush passes, with the reset synchronizers' 10 flops off the chains | lane-10, lane-11, top-12, top-13, top-15, top-16, top-17 and top-19, `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top's timing (top-19). Setup misses by 146.9 ps at SS on the load
  bus: the shell loader's SDFHx1 registers drive long nets to the lanes'
  `load_data` pins, the worst 45 fF at a 493 ps slew on the extracted
  routes where placement estimated 20 fF, and they are clocked about
  430 ps after the lanes' clock pins, since the hub's tree pads its
  registers to the lanes' pins plus the lane's own tree. A buffer at each
  register's output is the next thing to try; a placed ECO that gave 42 of
  them the x4 flop did worse (top-19e, not kept: the final stage's swap
  script turned them back into x1 flops, and the larger flops were
  legalized away from their inputs). Top-19's placement (-76.1 ps) shows
  the load bus into the bad-shell event register and `cand_ready` into the
  far stall registers as the next paths.
- The top's hold: -29.8 ps at FF on 35 endpoints, most inside the sort
  network. The hold stage gave back its chains at 378 inputs where they
  left setup failing; whether these endpoints lie behind them was not
  checked.
- Slew and capacitance at the top: 149 pins over the 320 ps limit at SS
  and one over its capacitance limit, all on the load-bus registers'
  outputs and their loads. The slew repair runs on the global routes
  before the hold chains; nothing repairs the nets that the hold stage
  and the detailed routes lengthen, and the ECO's threshold swaps for slew
  could not reach these.
- IR drop at the top: VDD 15.08% (106 mV) and VSS 4.95% against 2.5%, the
  first figure at the top. The VDD drop is local (1.8 mV on average): all
  943 supply pins below 0.66 V sit on one rail, the VDD rail at y 173.61 um
  along the top of the channel between lane rows 0 and 1. The lanes of
  row 1 start at 174.15 um with a halo of 0.54 um, and pdngen ends the
  core's VDD straps on M5 in that channel at 173.09 um (VSS's at
  173.36 um, which reach their rail at 173.34 um), so that VDD rail, the
  top rail of the channel's last full row, meets the grid only at the
  channel's ends. The strap's via at that rail needs 23 nm of M5 past
  the rail, which the lanes' grid halo of 0.54 um (or 0.50 um, the probe
  of top-19) leaves no room for. Since commit 3c7d538 the grid stage gives
  the lanes a halo of 0.40 um, and its straps reach that rail and the VSS
  rail at the channel's foot (456 more VDD and 453 more VSS vias, read
  from the grid stage's database, `runs/top_route_20.rst`); no top has
  been built to sign-off on it yet, so the figures above stand. The VSS
  figure (at lane 0's pins) was not looked into.
- The top's placement misses its aim: -76.1 ps with ideal clocks (top-19),
  against -53 ps (top-17: -53.3 ps).
- The detailed router leaves 2 markers at the notch's inner corner
  (`shell_data[37]` against the notch's obstruction on M6).
- The OpenROAD crash is avoided, not understood: on top-18's netlist a
  session that timed global routes after netlist edits crashed in the
  timer (signal 11, ORD-2018), while top-17's netlist passed the same
  steps (`runs/top_route_19.rst`). The hold stage keeps edits and timed
  routes in separate sessions; the clock balance and the slew repair of
  the global-route stage still edit and time in one session, and did not
  crash on top-19.
- DRC at the top stands in `signoff/pending` with a reason that starts
  with `tool:`: on top-13 and top-12 sign-off's process for it was killed
  by the kernel at 43.8 GB on this 47 GB machine. On top-19 the check
  cuts the GDS into 1,166 windows checked one KLayout process each, below
  1 GB apiece; it had not finished when this was written. The detailed router's own check (2 markers at the notch) and
  the lane's DRC at its own sign-off stand in. The routing check, once a
  `tool:` row too, ran on top-19 and finds one M6 spacing violation at
  the notch's inner corner (`shell_data[37]` against the notch's
  obstruction). LVS of the top passes on top-19.
- The top's clocks (top-19, the first run of that check to finish at the
  top): port skew up to 138 ps at SS against 53.3 ps and clock-pin slew up
  to 184.7 ps at TT against 60 ps; neither was analysed.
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
- Top-12 and top-13 were placed on lane-8's views, whose pins carry less
  load than lane-10's; their sign-off figures (slack, electrical) are
  for a top built against views other than those it is judged with.
- Flat timing (top-19, `build/flat_timing19/summary.txt`) reads worse
  than the top's sign-off with the lane's views: setup -174.2 ps against
  -146.9 ps, since the load bus continues inside the lane, and hold
  -129.9 ps at SS and -58.6 ps at FF, against -18.1 and -29.8 ps. The
  worst flat hold path runs from lane 2's `u_merge.hit_exit[8]`, clocked
  at 669 ps at SS, through four cells into `u_sort.record_exit[46]`,
  clocked at 939 ps; the top's sign-off, with the lane's views, reads no
  such path worse than -29.8 ps. A net that crosses a lane's edge keeps
  only its driver's side of the parasitics, which makes hold read worse
  than it is, but by wire delay alone (32 ps on that path's top side);
  the rest of the difference is not explained. The compute-domain skew across the hierarchy is
  285.1 ps at SS and 171.9 ps at FF against 100 ps (top-15: 254.2 and
  169.1 ps): the hub's registers are clocked up to 960 ps at SS and the
  lanes' from 675 ps.
- The lane's hold at sign-off is +0.085 ps, which leaves no margin for the
  4 to 6 ps by which flat timing can read hold inside a block worse.
- The lane is 95,640 cells against the specification's limit of 81,000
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
process held up to 24.9 GB resident with other runs beside it.

`build/` holds every generated file and is not committed. Runs use the thread
count of `THREADS` (6 unless set), and the records name the count where it
differed.

## Documents

- `doc/plan.rst`: the specification, with arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, records, ordering and registers.
- `doc/design_review.rst`: review findings and the tests that close them.
- `runs/`: the run table and the records of the runs that decided something.
