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

![Top of run top-27t after placement: 12 lanes in five columns of the south band and two of the north arm, hub in column 1 of the south band above the candidate pins, L notch to the north-east](runs/top_floorplan.png)

The picture is the placed top of trial top-27t (the outline fixed at RTL
freeze, on views of the placed lane; drawn by `flow/top/picture.tcl` and
halved): the lanes in pink, the top's cells in grey in the hub's column and
along the channels, the shell port's registers between the north arm and
the notch, and the notch's blockage in purple.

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

Lane-18 is the lane on the frozen outline's tile (commit 534bbe3,
`runs/lane_route_18.rst`). Its routed ECO clocks the two registers that
launched the setup misses ahead of their leaf buffers and routes the whole
lane again. Its full `signoff run` read setup +1.1 ps and hold +2.4 ps,
utilization 56.2%, and 23 passed checks, among them LVS, DRC, routing,
gatesim, equiv, rtl, mutants and IR (0.234%). It is not signed off: size
(108,180 cells against 81,000) and the clock pin slew (89.1 ps at TT
against 60 ps on 1 of 7,928 pins) are open, and its slack check failed only
on two pending rows of lane-16 that nothing failed under, since removed.
The lane figures below are lane-18's.

No top has been routed to the end on this RTL or this outline. Top-28, on
lane-18's views inside the frozen outline (`runs/top_route_28.rst`), went
through placement (-26.4 ps of setup), the clock tree, global routing with
no overflow and the hold stage (-153.0 ps of setup and -27.1 ps of hold on
the global routes, 14,472 hold cells) and detailed routing (no violation
after 8 passes, 4,396 s); its threshold swaps, routed ECO, final stage and
sign-off have not run. The top's last routed
and signed-off layout is top-23 (commit 3c9e9dd, on lane-14's views, the
previous RTL and the first grown outline of 869.076 x 668.520 um,
`runs/top_route_23.rst`). Its sign-off read PASS on every check but setup
(-4.7 ps at SS on 3 endpoints from the input `ray_valid`), clocks (port
skew 55.8 ps at TT against 53.3 ps, clock-pin slew 175.4 ps on 48 pins),
IR (VDD 5.03% and VSS 4.95% at the lanes' supply nodes against 2.5%) and
levels (the lane's own run open); power was 341.89 mW. Its lane views
carried no OCV. Flat timing of top-23 fails the verdicts that
`scripts/flat_timing.tcl` gives: skew 205.6 ps at SS and 149.8 ps at FF,
broadcast setup -66.2 ps, load bus -26.3 ps and hold -66.5 ps at SS into
`u_sort.record_exit`. These figures stand in `signoff/pending` until a top
on this RTL is measured.

Figures name their run in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 12 to 16 | 12 | testbench `workload` (`FIGURE lanes`) |
| throughput | 200 tests per lane per 1000 cycles | 200.0 | testbench `workload`, 2,400 per 1000 cycles |
| first-candidate latency | at most 64 cycles | 59 | testbench `latency` (lane-18's sign-off) |
| cells | about 450,000 (lane 27,000, top 17,000) | lane 108,180 (112,375 with buffers and ties); top own 32,403 (4,599.5 um2, before buffers and ties are set aside) | sign-off of lane-18; synthesis of the top at commit 4259fc4; lane size open |
| lane setup slack at placement | within 5% of the period (-53 ps) | -25.0 ps | lane-18, ideal clocks, SS |
| top setup slack at placement | within 5% of the period (-53 ps) | -26.4 ps | top-28, ideal clocks, SS |
| lane setup slack, routed | met at SS with 5% OCV and 32 ps uncertainty | +1.1 ps (lane-16: -1.1 ps on 1 endpoint) | sign-off of lane-18 |
| lane hold slack, routed | met at SS and FF | +2.4 ps (lane-16: -1.2 ps) | sign-off of lane-18 |
| top slack, routed | met at SS and FF | not measured on this RTL (no top routed on it); top-23: setup -4.7 ps at SS on 3 endpoints from the input `ray_valid`, hold met, on views without OCV | sign-off of top-23 |
| lane utilization | 58% | 56.2% after routing (14,184.4 of 25,227.8 um2) | lane-18, `make check-targets-lane` |
| outline | 1.3:1 L, north-east quarter free, fixed at RTL freeze | 867.672 x 667.440 um (the frozen outline), 1.3000, check passes on the grid's database | top-27t, `make check-outline` |
| channels | at most 12 um | 8.208 um between lanes' columns, 8.370 um between rows | top-27t floorplan |
| SLVT share | at most 35% of cells | lane 15.5% (19,145 of 123,340); top not measured on this RTL (top-23: 10.2% of its own cells) | lane-18 and top-23, `scripts/check_targets.tcl` |
| clock skew | at most 100 ps across the hierarchy | 205.6 ps at SS and 149.8 ps at FF (top-23, previous RTL and outline; fails); lane alone 111 ps at SS (lane-18: clock arrivals from 268.7 ps at `u_face.h[11][5]`, the next 291.7 ps, to 379.7 ps at `u_face.dz1[11]`; lane-16: 78.0 ps) | flat timing of top-23 and lane-14; sign-off of lane-18 |
| static IR drop | 3% (0.5% lane, 2.5% top) | lane 0.234%; top VDD 5.03% and VSS 4.95% (top-23, fails) | sign-off of lane-18; sign-off of top-23 |
| lane power | (none) | 31.36 mW at TT on the workload (lane-16: 31.18 mW) | sign-off of lane-18 |
| top power | (none) | 341.89 mW at TT on the workload (top-23) | sign-off of top-23 |
| scan | every flop on a chain, chains flushed | lane: 4 chains of 1,982 flops, all 7,928 flops, flush passes (lane-18); top: the scan swap leaves only the six reset synchronizer flops plain (top-24); the top's flush was last run on top-23, when ten flops were off the chains | `scripts/scan_flush.py` |
| layers | lane M1-M5, top M1-M7, M8-M9 grid | as set in the flow | `make check-floorplan`, `make check-outline` |

What is open:

- The top on this RTL and outline: top-28 has not been routed to the end,
  so neither the top's sign-off, its own checks on the final database
  (outline, targets, scan flush), flat timing nor the top-level figures
  above (setup, clocks, IR, power, DRC, LVS) are measured. The derated lane
  views take the lane side's OCV into the top's timing. The top's tree must
  be built on views that hold the lane's tree: on views of the placed lane
  (top-28t) the tree builder balanced the hub to 1.58 ns.
- The lane's clock pin slew: 89.1 ps at TT against 60 ps on
  `u_ctrl.context_tmin[2][12]`, which the tree builder hung on a leaf net
  whose other sinks stand 60 to 90 um away. The routed ECO sizes such a
  net's driver but does not move the far sink to a nearer leaf of the same
  clock gate. `flow/pending/eco_route_far_sinks.patch` adds that move; its
  plan step on lane-18 moves this register and five others by 3 to 6 ps,
  but it is not in the flow, since it reroutes the lane and any change to
  the lane's views reruns the top from placement.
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
- The top's IR drop, clocks and setup, as read on top-23 (above).
- Flat timing of top-23 fails its verdicts (above); `make flat-timing` was
  not run on this RTL.
- The derated views bound each check from above: the hold arcs carry
  0.05 times the libraries' largest hold time (4.0 ps at SS) for every pin,
  and the view's input arcs are written at an ideal input slew, which on
  the stand-in block reads 2.4 ps of setup optimistic without any derate.
- Mutants that survive the draw: top 16 (a ray-intake condition) and 23
  (the first stage of the APB side's copy of the compute reset); lane 8,
  90 and 91, which the testbench's author judged equivalent or not
  observable, and 5 (`u_ctrl.ray_stage[38]` stuck at 1). Mutant 5 raises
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
  `flow/top.mk`.
- `make signoff` and `make own-checks` have not run end to end.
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
| `make ci` | the test command: model self-test; lock, design, bench, mutants and coverage at both levels; the lane through global placement with its early sign-off and floorplan check (and that check's bad-input test); the views' derate test; the top's early sign-off |
| `make lane` | the lane to GDS, with its abstract and a Liberty view for each corner |
| `make top` | the top to GDS with its abstract and a Liberty view for each corner, on the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the lane and then the top, and our own checks |
| `make own-checks` | four-state reset simulation, utilization and SLVT share, scan flush at both levels, outline and channels, the lane views' derate against a stand-in netlist, flat timing, each with its bad-input test |
| `python3 model/gen_cases.py --lanes 12` | regenerates the test vectors in `tests/cases` |
| `python3 model/accuracy.py` | measures the model's intervals against float64 geometry |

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
