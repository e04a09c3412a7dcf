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

![Top of run top-11 after two passes of detailed routing: 12 lanes, hub in column 2 above the candidate pins, L1 notch to the north-east, M6 (blue) crowded along the channel between rows 0 and 1](runs/top_floorplan.png)

The picture is the routed top of run top-11 (`flow/top/picture.tcl` on `6_final.odb`, halved): M6 (blue) runs east to west and M7 (pink) north to south over the lanes; the band along the channel between rows 0 and 1 is where the global route overflowed and the detailed route left most of its violations.

## Status

The design is **not signed off**. RTL, testbench and constraints are complete,
and the RTL is frozen at commit cfdaf3b with the outline (`doc/plan.rst`,
RTL freeze, which lists the three later changes and their reasons). The lane
is built by the committed flow to GDS with its abstract and timing views (run
lane-10), and `signoff run` reads it as OPEN: 25 checks pass, and its size
is open (`runs/lane_signoff.rst`, fourth run; figures in `runs/signoff.csv`).
The top is routed with violations left (run top-11: two passes of the
detailed router, 1,899 violations, setup -1,640.8 ps after extraction) and
streamed to GDS with its views, placed and clocked on lane-8's views, which
have the same abstract as lane-10's (`runs/top_route.rst`). Figures name their run in
`runs/runs.csv`; the lane's figures below come from commit de3774b's flow
(lane-10), the others from the run named.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 58 | testbench `latency`, sign-off of lane-10 |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 99,358, top own 31,884 | synthesis of lane-10 and of the top at 10c84d5; lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -47.6 ps | lane-10, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -54.5 ps (top-9: +9.0 ps) | top-11, ideal clocks, SS |
| top slack after the tree | met at SS and FF | setup -146.2 ps, hold -135.1 ps (not repaired) | top-11, placement parasitics |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +5.0 ps | sign-off of lane-10 |
| lane hold slack, routed | met at SS and FF | +0.085 ps | sign-off of lane-10 |
| lane utilization | 58% | 60.0% of the core after routing (12,474 of 20,788 um2) | lane-10, `scripts/check_targets.tcl` |
| outline | 1.3:1 L, north-east quarter free | 867.672 x 667.440 um, 1.3000; tiles item fails on top-11 (lanes off the site grid, 3.996 um from the notch) | top-6 and top-11, `scripts/check_outline.tcl` |
| channels | at most 12 um | 8.046 and 8.640 um | top-6, `make check-outline` |
| SLVT share | at most 35% of cells | lane 14.8% (15,878 of 107,383); top's own 18.9%; block 14.9% | lane-10 and top-11 after the ECO, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | lane alone 53.9 ps (latency 322 ps); across the hierarchy not measured on routed data | sign-off of lane-10 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.208%; top not run | sign-off of lane-10 |
| lane power | (none) | 27.1 mW at TT on the workload | sign-off of lane-10 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,790 flops, all 7,160 flops, flush passes; top: 4 chains through the 12 lanes, hub chains of 7,630 and 59 flops, flush passes, with the reset synchronizers' 10 flops off the chains | lane-10 and top-11, `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top's routing and timing. The stock global router did not finish 50
  rounds in 80 minutes, and a three-round trial left 8,767 units of
  overflow, nearly all on M6 along the channel between rows 0 and 1 east of
  the hub, where the buffered buses to the east arm run. The top's global
  route now uses CUGR (about 9,000 units of overflow), and the detailed
  router stops after two passes (`TOP_DRT_END_ITERATION`): 14,540 and then
  1,899 violations, most along that channel. There the routes of the
  broadcast to the east arm went long on thin layers, with wire segments of
  460 to 650 ps at slews up to 2 ns, and the routed top misses setup by
  1,640.8 ps (TNS -667 ns). Narrower M8 straps did not change the router's
  M6 resource. Lanes are now placed on their pins' tracks (`place_macro`);
  half a pitch off, six lanes' `scan_out[0]` had no access point (run
  record "Top routing").
- The top's hold. The tree pads the free-running registers with buffer
  chains and reaches the gated ones over long wires; balancing the leaf
  nets at SS (`flow/top/clock_balance.tcl`) cut setup TNS but not hold at
  FF, where the chains' cell delay halves and the wires' does not. Hold
  repair did not finish, so the top's stages do not repair hold: -135.1 ps
  after top-11's tree. The hub's insertion delay is about 1.05 ns, since
  the tree pads it to the lanes' pins plus the lane's own tree (303 ps).
- The outline check fails on the routed top: `place_macro` put the lanes
  0.018 um east, off the site grid, and lanes 0 and 1 at 3.996 um from the
  notch (4 um planned). The lanes need a grid that sites and the M3 and M5
  tracks share. The SLVT check passes (top 18.9%, block 14.9%).
- The top's sign-off has run only in part: a `--only` run of the layout
  and timing checks on top-11 had judged lock, design, size, structure,
  equiv, grid and placement (pass) and rtl (fail, below) when these figures were written, and
  bench, coverage, mutants, gate-level simulation and DRC were left out of
  it (run record "Top routing", section Top sign-off).
- Flat timing on routed data has not run. The top's views were written from
  lane-8's views.
- The top's RTL comparison (`signoff run --only`, top-11) fails: 35 of 7,848
  registers differ, because synthesis turned the APB slave's 3-bit
  `ctrl_sel` into 7 registers, one for each of its values, and the check
  pairs registers by name. Its log does not name the pass that did it.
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
  net, so a net that crosses a lane pin keeps only the top's side. It has run
  only as a development run (placed or clocked top without parasitics).
- The one-ulp widening does not cover the F19 rounding error (up to 2.9 ulps
  in the model), as `doc/plan.rst` says.
- `rtl/rtu_f19_add.sv` and `rtl/rtu_f32_sub.sv` share a two-path adder at two
  widths, the divider and square root share their recurrence step, and
  `flow/lane/views.tcl` and `flow/top/views.tcl` share their constraint
  filter (`duplicates`); each pair could be one. `flow/top/global_route.tcl`
  and `flow/top/detail_route.tcl` repeat the shape of the shared stages with
  another router and a bounded pass count.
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

`build/` holds every generated file and is not committed. Runs use the thread
count of `THREADS` (6 unless set), and the records name the count where it
differed.

## Documents

- `doc/plan.rst`: the specification, with arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, records, ordering and registers.
- `doc/design_review.rst`: review findings and the tests that close them.
- `runs/`: the run table and the records of the runs that decided something.
