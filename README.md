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

![Top of run top-17 after detailed routing: 12 lanes, hub in column 2 of rows 0 and 1 above the candidate pins, L notch to the north-east, the hub-to-lane trunks on M6 (blue) along the channel between rows 0 and 1](runs/top_floorplan.png)

The picture is the routed top of run top-17 (`flow/top/picture.tcl` on `6_final.odb`, halved). The trunks to both arms run on M6 (blue) over the lanes beside the channel between rows 0 and 1, and to the north arm on M7 (pink) over lane 1; the empty slots west of the north arm hold top logic, whose nets to the north lanes run on M3 and M4 (green and yellow).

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

**The top does not build from the committed files at present.** With the
shell loader's change, `make top` stops in its global-route stage:
OpenROAD crashes (signal 11 in the timer's required-time search,
`ORD-2018 Pin is not ITerm or BTerm or modITerm`) at the first timing
query after the first round of hold chains, single-threaded as well, and
with or without the design's new slew limit (runs top-18 and top-18x,
`runs/top_route_18.rst`). The cause is not known, but it follows the
netlist: commit 7072e87 (top-17's RTL and flow), built on the same machine
and lane views, repeated top-17's figures through the global route without
a crash (run top-17r). The last routed top is
top-17 (the flow of commit 7072e87 on lane-11's views, the RTL before
commit bb40ed0), built and judged on an earlier machine whose build is
gone (`runs/top_route_17.rst`, `runs/runs.csv`). Its figures:

- placement -53.3 ps with ideal clocks (the aim is -53 ps); global route
  -116.6 ps and hold -31.9 ps with no overflow; the detailed router leaves
  no marker (top-16: 4 at the notch); after extraction and the ECO's
  threshold swaps (for setup, and now for slew) setup -92.1 ps and hold
  -28.6 ps by the flow's own timing.
- Sign-off (`--only` runs, each with its own `--out`): PASS size,
  structure, equiv, rtl, grid, placement, macros, crossings (9 of 9),
  gatesim (24 of 24), power, parasitics, corners and **LVS** (7 of 7, the
  first at the top: it finished with a 40 GB swap file added to the
  machine; top-13's attempts were killed). Slack is open at setup -89.6 ps
  at SS (95 endpoints, `shell_valid` into the shell loader's data
  registers) and hold -28.9 ps at FF (69 endpoints, inputs whose hold
  chains the global route gave back), electrical at 2 pins over the slew
  limit (worst 355 ps). IR, sdc, constrained, exceptions and routing
  were still running when the earlier machine stopped, and never
  reported; clocks was not run (it had run for hours without finishing on
  top-13); DRC was not tried.
- Own checks: outline passes, SLVT 9.4% of the top's own cells and 14.6%
  of the block, scan flush passes (`scripts/check_outline.tcl`,
  `scripts/check_targets.tcl`, `scripts/scan_flush.py` on top-17).

Against top-16, top-17 trades setup (-89.6 against -31.7 ps, on fewer
endpoints and less TNS) and hold (-28.9 against -5.0 ps) for slew (2 pins
against 23) and a clean detailed route. Top-16's figures below come from
its own runs, whose build is gone with the old machine; rebuilding it
would need commit e256c63's flow and RTL.

The earlier tops: top-15 (flow 9f82bbc, `runs/top_route_14.rst`) read
setup -31.6 ps and hold -24.2 ps at sign-off with 8 router markers at the
notch; top-14 was the first top placed on the views of the lane as built
(top-12 and top-13 were placed on lane-8's lighter views, which is why
sign-off found slews that the flow had not seen); top-16 (flow e256c63,
hold repaired to 25 ps at both corners) read setup -31.7 ps, hold -5.0 ps
and 23 slew pins. The full sign-off run on top-13 passed lock, design,
bench, coverage, size, structure, equiv, gatesim, mutants, rtl and
crossings. Figures name their run in `runs/runs.csv`; the lane's figures
below come from commit de3774b's flow (lane-10, rebuilt as lane-11), the
others from the run named.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 58 | testbench `latency`, sign-off of lane-10 |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 99,358, top own 32,174 (4,567.2 um2) | synthesis of lane-10 (and lane-11 and lane-12, the same netlist) and of the top at bb40ed0; lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -47.6 ps | lane-10, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -53.3 ps (top-15: -65.8 ps, top-12: -12.9 ps) | top-17, ideal clocks, SS |
| top slack after the tree | met at SS and FF | setup -150.7 ps, hold -274.6 ps (top-15: -87.8 ps, -168.0 ps) | top-17, placement parasitics |
| top slack, routed | met at SS and FF | setup -89.6 ps at SS (95 of 21,561 endpoints, -1.77 ns in all); hold -28.9 ps at FF (69 endpoints) and -17.8 ps at TT (16), SS meets; top-16: -31.7 ps and -5.0 ps; top-15: -31.6 ps and -24.2 ps | sign-off of top-17 (`--only` run, SPEF of sign-off's own extraction) |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.0 ps | sign-off of lane-10 and of lane-12 |
| lane hold slack, routed | met at SS and FF | +0.085 ps | sign-off of lane-10 and of lane-12 |
| lane utilization | 58% | 60.0% of the core after routing (12,474 of 20,788 um2) | lane-10, `scripts/check_targets.tcl` |
| outline | 1.3:1 L, north-east quarter free | 869.076 x 668.520 um, 1.3000, check passes | top-17, `scripts/check_outline.tcl` |
| channels | at most 12 um | 8.208 um between columns, 8.910 um between rows | top-12 floorplan |
| SLVT share | at most 35% of cells | lane 14.8% (15,878 of 107,383); top's own 9.4% (5,504 of 58,699); block 14.6% (196,040 of 1,347,295) | lane-11 and top-17, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | 254.2 ps at SS and 169.1 ps at FF across the hierarchy; lane alone 53.9 ps (latency 322 ps) | flat timing of top-15 and lane-10; sign-off of lane-10 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.208%; top: not reported (top-17's run was cut off with its machine) | sign-off of lane-10 |
| lane power | (none) | 27.1 mW at TT on the workload | sign-off of lane-10 and of lane-12 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,790 flops, all 7,160 flops, flush passes; top: 4 chains through the 12 lanes and two hub chains, all 7,684 scan flops, flush passes, with the reset synchronizers' 10 flops off the chains | lane-10, lane-11, top-12, top-13, top-15, top-16 and top-17, `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top's global-route stage crashes OpenROAD since the shell loader's
  change (runs top-18 and top-18x, `runs/top_route_18.rst`), so the top
  has no routed database on the frozen RTL as it now stands. A database
  written after the first round of hold chains timed normally when read
  into a new session, but a hold stage of its own crashed at its first
  slack query; a session that routed that stage's input and queried the
  same slacks did not. OpenROAD's own hold repair ran 40 minutes on that
  database without a crash (and without finishing). A smaller
  reproduction, or a hold repair that keeps clear of whatever the timer
  trips on, is the next step.
- The top's timing. Sign-off reads top-17 at setup -89.6 ps (95 Sign-off reads top-17 at setup -89.6 ps (95
  endpoints, `shell_valid` into the shell loader's 378 data registers,
  whose load enable follows the port through a four-level buffer tree, as
  the ray intake's did before commit 9158671) and hold -28.9 ps at FF (69
  endpoints, `u_ray_store` into `u_bcast`, inputs whose hold chains the
  global route gave back for setup). The tree is about 0.9 ns deep, since
  it pads the hub to the lanes' pins plus the lane's own tree (300 ps), so
  with 5% OCV a register on a port path loses up to 90 ps to the derate:
  the loader's registers are clocked 136 ps before the port budget's
  reference pin at SS. Commit bb40ed0 treats the loader's enables as the
  intake's were, untried on a routed top, and a shallower tree would help
  every port path. Top-18's placement (-76.1 ps) shows the next paths:
  the load bus into the bad-shell event register and `cand_ready` into
  the far stall registers.
- Hold chains at the top are counted at a light load but legalized where
  rows have room: on the trial global route, chains stood 33 um from the
  inputs that they delay near the shell pins. Legalizing each round
  before timing it crashed the timer (signal 11, twice), so the flow
  legalizes after the last round and trims chains that leave setup
  failing, which leaves those inputs short of hold. Since commit 0759c56
  a path whose input gave its chain back takes one further up, untried
  on a routed top.
- Nets from the top into lane pins were not held to a slew limit, since
  the lane's views set no max_transition: after top-17's ECO the flow's
  own extraction read 1,566 lane pins over 320 ps, up to 962 ps on
  `bcast_origin[73]` of lanes 0 and 1 (a 294 um net on M3 and M4). The
  top's constraints set a 320 ps limit on the design since commit
  0759c56, so that repair and sign-off's electrical check see those pins;
  no routed top has been built with it yet.
- The top's placement misses its aim by 0.3 ps: -53.3 ps with ideal
  clocks (top-17), against -53 ps (top-15: -65.8 ps). The worst paths run
  from `cand_ready` into the far stall registers (top-17's trial).
- DRC of the top: `signoff` cuts the top's GDS into windows in one process
  that the kernel killed at 43.8 GB (top-13); not tried on top-17. It
  stands in `signoff/pending` with a reason that starts with `tool:`. The
  detailed router's own check (0 markers on top-17) and the lane's DRC at
  its own sign-off stand in. LVS of the top passes on top-17 with a 40 GB
  swap file on the machine; the routing check was running with it when
  this was written.
- The lane's input buffers stand up to 100 um from their pins (lane-10's
  `input434` for `load_data[4]`), so its timing view gives 124 of 544 pins
  over 10 fF and up to 22.6 fF. Placing the port buffers at the pins
  would take a lane run and its sign-off.
- Top-12 and top-13 were placed on lane-8's views, whose pins carry less
  load than lane-10's; their sign-off figures (slack, electrical) are
  for a top built against views other than those it is judged with.
- Flat timing on routed data, last run on top-15 (not on top-16 or
  top-17) (`make flat-timing` with `FLAT_DIR`,
  `FLAT_TOP_NETLIST` and the top's SPEFs set to top-15's sign-off run,
  and lane-10's; `build/flat_timing15/summary.txt`): the broadcast misses
  setup at SS by 49.2 ps into lanes 8 and 9 and 30.8 ps into lanes 10 and
  11, the stall path keeps +136.5 ps and the load bus +61.9 ps, and hold
  into the lanes keeps at least +28.1 ps at FF. The whole design reads
  setup -49.2 ps and hold -103.4 ps at SS and -83.2 ps at FF, on paths
  from a lane's outputs into the sort network (lane 7's
  `u_merge.hit_exit[15]` to `u_sort.record_exit[148]`: the lane's register
  is clocked 211 ps before the hub's). The top's sign-off, with the lane's
  views, reads no such path worse than -24.2 ps. The flat run leaves 8,968
  drivers without parasitics, among them the top's side of nets that
  cross a lane pin (the path above shows 0 ps of wire from the lane's
  output buffer to the register), which makes hold read worse than it is;
  how much of the difference that explains is not known. The
  compute-domain skew across the hierarchy is 254.2 ps at SS and
  169.1 ps at FF against 100 ps (top-12: 255.9 and 158.3 ps).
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
  the first with the lane stand-ins, a second clock balance and the hold
  chains, the second with a bounded pass count.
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
