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

![Placed top: 12 lanes, hub at the inner corner, L1 notch to the north-east](runs/rtu_top_placed.png)

The picture is the placed top of run top-4 (`runs/top_floorplan.png`,
reduced with ImageMagick `convert -resize 640x -colors 16`).

## Status

The design is **not signed off**. RTL, testbench and constraints are complete
for both levels, and both levels are placed. Clock trees, routing, GDS and the
full sign-off are still to come. Figures below are from the commits named in
`runs/runs.csv` and the runs named in each row.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 58 (commit 3fe388b) | testbench `latency` |
| cells | about 450,000 (lane 27,000, top 17,000) | 1,232,409 (lane 100,050, top 31,809) | synthesis lane-3 and top-4, open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -34.5 ps | lane-6 (commit 3fe388b), ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -84.5 ps | top-4, ideal clocks, SS, open |
| lane utilization | 58% routed | 49% placed | lane-5 |
| outline | 1.3:1 L, north-east quarter free | 921.0 x 708.5 um, 1.3000 | top-4, `make check-outline` |
| channels | at most 12 um | 8.1 and 8.9 um | top-4 |
| SLVT share | at most 35% of cells | 13.9% of the lane's synthesized cells | lane-3 synthesis |
| clock skew | at most 100 ps across the hierarchy | not measured | no clock tree yet |
| hold at SS and FF | met | +0.2 ps at FF with ideal clocks | lane-5 |
| static IR drop | 3% (0.5% lane, 2.5% top) | not measured | no power run yet |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The lane is 3.7 times its cell estimate, and the block 2.7 times. The F19
  datapath of the face solver and transform needs it (32 adders, 24
  multipliers, four dividers, a square root, six binary32 subtractors per
  lane). The lane fails the specification's size limit.
- The top misses its placement target. The candidate output flops are pulled
  toward the south pins, and the ray broadcast reaches the far end of the east
  arm late. With 12 lanes, four of the outline's 16 lane slots are empty.
- The mutant check passes at both levels with little margin: top 26 of 30
  (bar 26) and 20 of 20 in control, lane 28 of 30 and 18 of 20.
- Clock trees, routing, GDS, hand-off views, flat timing, power and IR drop,
  scan flush simulation and the four-state reset simulation are not built yet.

## Using it

The sign-off tool is the machine's `signoff` command (version 1.6d). The flow
needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, function checks of both levels, the lane through global placement with its early sign-off and floorplan checks, and the top's early sign-off |
| `make lane-place` | the lane through detailed placement |
| `make top-place` | the top's floorplan, grid and placement (after `make top-synth lane-place`) |
| `make check-floorplan`, `make check-outline` | floorplan and outline targets on the placed databases |
| `python3 model/gen_cases.py --lanes 12` | regenerates the test vectors in `tests/cases` |

`build/` holds every generated file and is not committed.

## Documents

- `doc/plan.rst`: the specification, with arithmetic, floorplan and clocking.
- `doc/interface.rst`: ports, records, ordering and registers.
- `doc/design_review.rst`: review findings and the tests that close them.
- `runs/`: the run table and the records of the runs that decided something.
