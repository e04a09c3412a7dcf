Top-23: a routed ECO for hold, setup and slew, and the notch's edge tracks
==========================================================================

Runs of 2026-12-23, on the machine and build folder of top-22
(``runs/top_route_22.rst``). Times are wall-clock on this machine's 15
cores.

What top-22 left
----------------

Top-22's sign-off left hold 19.6 ps short at FF on 29 endpoints, all from
the ray store into the broadcast registers; setup -18.7 ps at SS on the
load bus from ``u_shell_loader.load_data[215]``; 6 slew pins at SS on the
shell loader's ``load_id`` registers; and three M6 spacing violations at
the notch, the detailed router's 6 markers. Each broadcast bit multiplexes
eight ray-store entries with equally short paths, and the hold stage,
planning on the global routes, could chain only one entry's branch a
round, since the shared input near the register lacked the setup slack
for a whole chain there (61.1 ps) that it has after extraction
(146.2 ps).

The notch's markers
-------------------

The router's report (``reports/route_drc.rpt``) and top-22's DEF show the
cause: the nets ``load_data[258]`` and ``shell_data[23]`` run up the M7
track at x = 434.448 um, the last track whose wire keeps the 72 nm that
M6 and M7 want from wide metal (the notch's obstruction begins at
434.538 um; the wire's edge is 74 nm from it). Each via from M6 to that
track puts an M6 pad reaching x = 434.475 um, 63 nm from the obstruction,
and the router left these three places (each reported twice) at its pass
bound. The spacing table of M6 and M7 gives 32 nm to metal up to 32 nm
wide and 72 nm to anything wider.

The detailed-route stage (``flow/top/detail_route.tcl``) now closes the M7
tracks west of the notch and the M6 tracks south of it that lie within
72 nm plus one pitch of its edge, each by an obstruction one wire wide
that stands on its own (so the wires beside it keep the 32 nm minimum to
it): M7 at 0.09 and 0.026 um from the west edge, M6 at 0.1 and 0.036 um
from the south edge (FLW-0051). M4 and M5, which carry the pins on those
edges, stay open.

The routed ECO
--------------

A new stage, ``flow/top/eco_route.tcl``, follows the ECO's threshold swaps
on the routed database with extracted parasitics, in two sessions:

- plan: applies the swaps, extracts, and plans (1) the next stronger
  master of the same function and threshold for the cell with the
  slowest output on each path within 5 ps of setup at SS, (2) the same
  for each driver of a net with a pin within 10% of the slew limit at SS,
  two masters up where the pin is over the limit, and (3) hold chains of
  whole HB4xp67 cells at cell inputs whose setup slack at SS, less 20 ps,
  takes them at 3.2 times their 30 ps at FF, for every path within 10 ps
  of hold into an endpoint, up to 16 through distinct pins;
- apply: applies the swaps and the plan without timing, legalizes only the
  new and resized cells (every other cell locked), removes the wires of
  the nets whose pins changed or moved, and routes them again
  (``global_route -start_incremental`` and ``-end_incremental``, then
  ``detailed_route``).

A first probe called the resizer (``repair_timing -setup -sequence
sizeup``) in the planning session. It stopped OpenROAD with signal 11 in
the global router's database callback (``GRouteDbCbk::instItermsDirty``
from ``dbInst::swapMaster``), in a session that had not routed; the plan
session now swaps nothing of another footprint. Before the threshold
swaps it also saw 424 endpoints failing (-192.8 ps), so the stage comes
after them.

The final stage (``flow/route/final.tcl``) opens ``ROUTED_DB`` and applies
``ECO_SWAPS``: the lane's swap script, and nothing at the top, whose routed
ECO has applied the swaps already. In the first complete top-23 run the
final stage applied the swap script again on top of the routed ECO: the
resized registers went back to their SDFHx1 master on the routed
database (``load_id[10]`` read SDFHx1 again, with its QN at 343 ps),
which also leaves their pins off the routes. A sign-off of that database
was started at 04:57 and stopped at 05:05, before any check had ended;
the final stage was run again with the change.

Top-23
------

``make top THREADS=12`` on top-22's databases. The placement, tree, global
route and hold stages were not run again: their inputs are top-22's, and
the hold stage's script differs from top-22's only in a comment (its
database was touched by hand to mark it current). Top-23 shares top-22's
figures up to the hold stage (-157.0 ps setup and -30.7 ps hold on the
global routes, 5 slew pins).

- Detailed route, 1,324 s on 12 threads: violations by pass 12,425, 1,439,
  897, 62, 37, 37 and 0.
- ECO (threshold swaps), 106 s: 1,778 cells to SLVT for setup, 24 kept for
  hold, 7 slew drivers to SLVT; setup -26.1 ps and hold -19.0 ps by the
  flow's own timing after them (top-22: -26.2 and -19.1 ps).
- Routed ECO, first pass (1,116 s): with the hold stage's planner
  (``plan_hold_round``) for the chains, 110 cells at 110 inputs. The final
  report then read hold -5.3 ps (``u_ray_store.origin[2][47]`` into
  ``bcast_origin[47]``: the chain for that endpoint's worst path had gone
  on another branch's input) and setup -31.8 ps (``u_sort.work[3][12]``
  into ``u_issue.head_key[6]``, through a new hold cell that took 91.5 ps
  at SS at an input whose setup slack had room for part of a cell). The
  stage's own planner (``plan_eco_hold``) replaced it: every path within
  the margin counts, and only whole cells go where the setup slack takes
  them.
- Routed ECO, second pass (850 s): 27 endpoints within 5 ps of setup (5
  cells to size up: ``load_data[215]`` to SDFHx2, ``load_data[251]`` to
  SDFHx3, three buffers), 5 slew drivers (``load_id[10]`` and ``[15]`` to
  SDFHx3, ``[6]`` and ``[14]`` to SDFHx2, one buffer); 361 hold paths
  within 10 ps, 118 cells at 118 inputs, none without room. Legalization
  moved cells at most 1.9 um; 260 nets were routed again; the detailed
  router's passes left 315, 8, 6 and 0 violations (10 min 37 s).
- Final (167 s): design area 262,421 um2 (45% of the core). Setup -25.1 ps
  (TNS -0.165 ns), all on input ports (``ray_valid`` into
  ``u_ray_intake.head_rays[0]``, ``cand_ready`` into ``u_issue.next_key[13]``
  at -12.5 ps, ``shell_data[259]`` at -12.2 ps), whose budgets sign-off
  counts otherwise; the worst register path is ``load_data[251]`` into
  lane 3 at -0.5 ps. Hold +10.0 ps. No pin over the 320 ps slew limit at
  SS. Wire length 1,162,008 um.

The tool ``duplicates`` lists two places where the new stage repeats
older code: its slew report reading repeats ``slew_drivers`` in
``flow/top/eco.tcl``, and its path reading repeats ``plan_hold_round`` in
``flow/top/hold_fix.tcl``. Sharing them would change the scripts of the
ECO and hold stages, which reruns those stages; it is left for the next
change to either.

Sign-off of top-23
------------------

``signoff run signoff/rtu_top.toml --only ... --record`` in four chains of
runs side by side, each run with its own ``--out`` under ``build/so23``,
on top-23's GDS and final database, from 05:10. Memory and swap filled
twice: the DRC run was held with SIGSTOP from 05:22 to 05:35 while CI ran
beside it; a script then stood ready to hold it whenever swap passed
30 GB, and never had to.

- ``lock,design,size,structure,equiv,rtl,placement,macros,grid,crossings,
  antenna,frozen,levels,rebuilt,faults -j 1`` (1,493 s): PASS lock,
  design, size (32,162 synthesized cells), structure, equiv (6 of 6),
  rtl (7 of 7), crossings (9 of 9), placement (4 of 4), grid (7 of 7),
  macros (7 of 7). Levels FAILED: "no run of its own has judged this
  GDS". The lane's final stage had run again (its script changed), and
  its GDS, streamed anew, differs from the one lane-14's sign-off judged
  in its date only (its database, netlist, abstract and views are the
  same bytes). See below for the lane's new run.
- ``parasitics,corners,slack,electrical,sdc,constrained,exceptions -j 2``
  (5,958 s): PASS parasitics, corners (11 of 11), sdc (21 of 21),
  constrained (19 of 19), exceptions (3 of 3). Hold passes at every
  corner in both modes: worst +8.4 ps at FF (``u_ray_intake.ray_out[271]``),
  +13.2 ps at TT and +16.3 ps at SS (top-22: -19.6, -17.2 and -14.9 ps).
  Electrical passes on every item but the pending row for slew, which it
  asks to remove. Setup misses at SS by 4.7 ps on 3 of 21,569 endpoints
  (-0.012 ns in all): ``ray_valid`` into ``u_ray_intake.head_rays[0]``
  (-4.7 ps), ``[1]`` and ``[2]`` (-3.5 ps); the next are ``ray_ready``
  (+1.5 ps) and ``next_rays[2]`` (+3.5 ps), from the same input. The
  path: the input budget ends 0.427 ns after the clock reaches the port's
  register, then a BUFx16f and a BUFx6f of the placer's, an INVx1 taking
  75.5 ps to drive 2.1 fF, a NOR2x2 at a 78.7 ps slew and nine cells to
  the register. The routed ECO picks the slowest-slewing cell of a path,
  the NOR2x2, which has no stronger master in the kit.
- ``clocks -j 1`` (5,972 s): 12 of 16 items, as on top-22: port skew
  55.8 ps at TT (``lane_stall[11]`` at 0.723 ns against a mean of
  0.6671 ns) and 54.7 ps at FF against 53.3 ps, 2 of 1,099 port
  registers; clock-pin slew 175.4 ps at TT on 48 of 7,694 pins.
- ``lvs -j 1`` (1,970 s): PASS, 7 of 7.
- ``gatesim,power,ir -j 2`` (3,735 s): PASS gatesim (24 of 24). Its power
  and IR figures (17.085 mW, IR passing) do not stand: the lane's sign-off
  folder was being rewritten by the lane's new run, which had been
  started and then stopped to free memory, so the lanes counted with no
  power of their own. Power and IR were run again once the lane's run had
  ended (below).
- ``routing -j 2`` (3,657 s): every rule and connection item passes, and
  the check asks to remove the pending row of top-22's three M6 spacings
  at the notch. Wire length 1,162,000 um.
- ``drc -j 8`` (9,739 s, held 13 minutes): PASS, 3 of 3 items. The deck ran on 1,166 of the die's 5,829
  windows (the check's draw), and 305,418 markers in 19 rules that stock
  blocks break too were not judged, as its notes say.
- The lane's sign-off again (``signoff run signoff/rtu_lane.toml -j 6
  --record``, 1,619 s, after a first start at 05:36 was stopped at 06:03
  to free memory): OPEN, 25 passed, size open, as lane-14's; its figures
  in ``runs/signoff.csv`` are unchanged. Then ``--only levels`` at the
  top: OPEN, "build/signoff/rtu_lane/report.json says OPEN", as on
  top-22.
- ``power,ir -j 2`` again, with its own ``--out`` (``build/so23/power2``,
  2,923 s): PASS power (341.89 mW at TT on the workload, each lane at
  its own 27.07 mW). IR OPEN, as on top-22: VDD 5.03% (35.2 mV) at lane
  11's node (791.592, 87.21 um) and VSS 4.95% (34.6 mV) at lane 0's
  (360.696, 581.31 um). The top's own cells read at most 0.683 V on VDD
  (2.43%, at 867.834, 92.07 um, from the check's voltage report).

Own checks and flat timing on top-23
------------------------------------

- ``make -o /work/main/build/rtu_top/6_final.odb -o
  /work/main/build/rtu_lane/6_final.odb check-outline check-targets-top
  check-scan-top``: outline PASS (aspect, notch, tiles, pins, layers);
  SLVT 10.2% of the top's own cells (5,941 of 58,050) and 14.6% of the
  block (196,477 of 1,346,646): PASS; scan flush PASS on the lane's four
  chains and on the top's six (four of 21,480 stages through the lanes'
  48 segments, 7,630 and 54 hub flops; 7,684 scan flops on chains, 10
  exempt).
- ``make flat-timing`` with ``FLAT_DIR=build/flat_timing23``, the top's
  netlist and SPEFs from ``build/so23/timing`` and the lane's from its new
  sign-off, one corner at a time (SS 1,161 s, FF 817 s; the summary by
  ``scripts/flat_timing.tcl`` on the two data files): as on top-22. Setup
  -66.2 ps at SS (the broadcast into lane 8's ``origin[9]``), hold
  -66.5 ps at SS and -43.9 ps at FF into ``u_sort.record_exit``. Hub into
  lanes: the stall path +291.4 ps setup and +83.4 ps hold at FF; the
  broadcast -66.2 ps into lane 8 and -44.2 ps into lanes 10 and 11; the
  load bus -26.3 ps into lanes 2 and 3 and +8.4 ps into lanes 10 and 11.
  Compute-domain skew 205.6 ps at SS and 149.8 ps at FF. The routed ECO's
  hold cells sit in the hub, at the broadcast registers' inputs, and did
  not change these figures by more than 0.3 ps.

Why the lanes' supply nodes drop 5%
-----------------------------------

Read in the OpenROAD source of the power-grid analysis
(``src/psm/src/ir_network.cpp`` and ``connection.h``), not measured:
the analysis gives each instance's supply pin one node at the pin's
average position and joins it by 1 mOhm edges to one node at the centre
of each of the pin's shapes. The lane's VDD pin is 26 M5 straps 0.12 um
wide and 155 um long (``rtu_lane.lef``), so each lane's 27.07 mW enters the
top's grid at the middle of its straps, on one row across the lane, and
flows along the straps to the top's M6 straps. Top-23's worst VDD node, as top-22's,
(791.592, 87.21 um) is such a strap middle of lane 11 (centre 793.37,
87.21 um). In the lane the current is drawn along the straps' length. How
far the drop falls with the current spread along them has not been
computed.
