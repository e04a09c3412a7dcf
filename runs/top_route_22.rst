Top-22: slew repair after the hold chains
=========================================

Runs of 2026-12-22, on the machine and build folder of top-21
(``runs/top_route_21.rst``). Times are wall-clock on this machine's 15
cores.

What top-21 left
----------------

Top-21's worst setup path, the load bus from the shell loader's
``u_shell_loader.load_data[254]`` into lanes 10 and 11 (-72.3 ps at SS),
and its worst slew pins started at the same place. Read from top-21's
databases with the flow's own scripts:

- On the global-route stage's database (``5_0_global_route.odb``, after
  that stage's slew repair and before the hold chains) the register's
  output drove 3.0 to 3.7 fF at a slew of 58 ps at SS on placement's
  estimate: its inverter ``_32187_`` stood 3 um away at (431, 375 um).
- On the final database the inverter stood at (431.5, 415.0 um), 43 um
  from the register (at 431.6, 371.5 um), and the register (an SDFHx1 by then in SLVT) drove
  34.5 fF (31.4 fF of wire) at a 379 ps slew after extraction. The
  inverter's own input read 388.5 ps, the worst slew pin at sign-off.
- The hold stage's report on the global routes already listed the
  register outputs ``load_data[254]``, ``[255]``, ``[261]`` to ``[269]``
  at 336 to 355 ps and the inputs of several chain cells at 337 to
  357 ps. The shell loader's registers stand in a column at x = 432 to
  433 um beside the shell port's pins, and the hold stage put 13,317
  chain cells into the hub, so its legalization pushed the registers'
  first loads out of that strip. No stage after the hold chains repaired
  slew.

Probe: slew repair on top-21's hold database
--------------------------------------------

A session on top-21's hold database (``hold/current.odb``, with the lanes'
global-route stand-ins, 6 threads) routed it, ran ``repair_design
-slew_margin 40 -cap_margin 20``, legalized, routed and timed again:

- before: setup -145.8 ps and hold -30.7 ps on the global routes, 39
  pins in the slew report;
- the repair fixed 251 slew violations (43 cells resized, 287 buffers in
  217 nets) and changed none of the 13,317 chain cells;
- after legalization (largest move 21.3 um): setup -139.3 ps, hold
  -27.8 ps, and 13 pins over the limit, new ones of the same strip
  (``load_data[274]`` at 390 ps, ``load_id[8]`` and ``[10]``), whose loads
  the legalization had moved.

A first try held the chain cells with ``dont_touch``; repair_design then
stopped with RSZ-3006, since no buffer can go before a held cell's input.
The chain cells' master is on the dont-use list, and the probe counted
none changed without the hold.

The flow (``flow/top/hold.tcl``) now repairs slew and capacitance in the
hold stage's report step, on the routes with the chains, in two passes of
repair, legalization and incremental routing, and logs how many chain
cells changed (FLW-0044).

Not kept: a smaller sink-cluster diameter
-----------------------------------------

Top-21's clock-pin slew at TT (168.7 ps against 60 ps, 53 pins) sits on
leaves such as ``clock_balance_89`` (a BUFx12), whose 12 sinks
(``u_issue.exit_held[1][...]``) stand in one row strip 127 um long along
the channel between lane rows 0 and 1; the leaf's wire is 38.3 fF. The
tree stage was run again on top-21's placement with
``-sink_clustering_max_diameter 40`` (3 min 18 s, 8 threads). The tree
builder applies the diameter to the register net ``clk_regs`` only and
clusters the gated nets by the buffer's capacitance, and on placement's
estimate 148 clock pins were over 60 ps at SS against 57 on top-21's tree.
The change was not kept.

Top-22
------

``make top THREADS=12`` at commit d84c0bf on top-21's databases: the
placement, tree and global-route stages were not run again (their keys
were unchanged), so top-22 shares top-21's figures up to the global route
(placement -107.9 ps, the tree -71.2 ps and hold -115.7 ps, no overflow).
The whole run took 59.6 minutes.

- Hold stage, 1,503 s (1,132 s on top-21): the same 13,317 chain cells at
  9,949 inputs, 161 inputs refused. The slew repair then fixed 251 nets
  (43 cells resized, 287 buffers in 217 nets) and, on its second pass,
  43 (14 resized, 48 buffers in 32 nets); no chain cell changed
  (FLW-0044). On the global routes setup -157.0 ps (TNS -21.54 ns) and
  hold -30.7 ps, and 5 pins over the slew limit (top-21: -145.8 ps and 39
  pins). The worst path is still the load bus, now from
  ``load_data[215]`` (an SDFHx1 driving 17.4 fF at 171 ps, within the
  repair's margin), then ``ray_valid`` into ``u_ray_intake.ray_ready``
  (-124.1 ps).
- Detailed route, 1,496 s on 12 threads: violations by pass 12,411,
  1,480, 912, 75, 52, 52, 10, 10, 10, 8, 6, 6, 6 and 6. The pass count is
  bounded, and 6 markers are left: M6 spacing between two nets
  (``load_data[258]`` and ``shell_data[23]``) and the notch's obstruction,
  at x = 434.475 to 434.538 um, y 337 to 358 um, where the obstruction's
  west edge stands at 434.538 um. A probe ran ``detailed_route`` again on
  the routed database (3 threads): the router kept the routes and started
  its passes on all of them, found the same 6 after its first pass
  (9 minutes), and was stopped during its second.
- ECO, on the extracted routes: -192.8 ps (TNS -12.81 ns) before the
  swaps (top-21: -244.8 ps); 1,770 cells to SLVT for setup, 24 kept for
  hold, then 7 slew drivers to SLVT: setup -26.2 ps (TNS -0.230 ns) and
  hold -19.1 ps by the flow's own timing (top-21: -72.3 and -21.2 ps).
- Final, GDS and views. The worst setup paths: ``ray_valid`` into
  ``u_ray_intake.head_rays[2]`` (-26.2 ps), ``[1]`` and ``ray_ready``
  (-25.0 ps), ``cand_ready`` into ``u_issue.next_key[13]`` (-20.1 ps),
  then the load bus from ``load_data[215]`` into lanes 10 and 11
  (-19.3 ps). Hold: ``u_ray_store`` into ``u_bcast`` (-19.1 ps). The slew
  report (320 ps at SS) lists 6 pins, at most 355.5 ps
  (``hold_delay_12088/A``), on the shell loader's ``load_id`` registers and
  their loads.

Not kept: sizing for setup after the slew passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of top-22's hold database, the two slew passes and then
``repair_timing -setup`` with buffering, cloning and pin swaps off (3
threads): -157.0 ps before, -100.9 ps (TNS -14.40 ns) after, with 781
threshold swaps and 7 up-sizes; hold -30.8 ps. Three chain cells changed
their master, which the flow does not allow, and the ECO makes the same
threshold swaps after routing, so the flow was not changed.

Why the broadcast registers keep their hold misses
--------------------------------------------------

Top-21 and top-22 end with the same hold misses at FF, from the ray store
into the broadcast registers (``u_bcast.bcast_tmin[4]``, ``[5]``,
``bcast_origin[23]``, ``[93]``, ...). Read on top-22's hold database (a
copy taken after the stage, with its chain state) with the stage's own
routing and estimate (2 threads):

- Each broadcast bit is a multiplexer of the ray store's entries
  (``u_ray_store.tmin[1..8][4]`` through an inverter and two AO221 into
  ``bcast_tmin[4]/D``), and its hold paths from every entry are about
  equally short: the worst on the global routes came from entry 3
  (-30.3 ps), the worst after extraction from entry 1 (-19.1 ps).
- The planner takes one path for each endpoint in a round and puts its
  chain at the last input along it whose setup slack holds the whole
  chain. On the global routes ``bcast_tmin[4]/D`` had 61.1 ps of setup
  slack and the second AO221's input 147.8 ps, too little for two cells
  at 2.7 times 30 ps plus the 20 ps reserve, so the chain goes on the
  entry's own branch (the first AO221's input, 789.9 ps). That fixes one
  entry of eight in a round, and the stage has three rounds that add
  cells. No input along the worst paths after extraction (entry 1 into
  ``bcast_tmin[4]``, entry 4 into ``bcast_origin[93]``) ended in the
  stage's chain state, and none was refused; a fourth planning round on the same database gave 122 fixes
  for 123 paths within 25 ps, among them two cells on the branch input
  ``_33644_/A1`` of ``bcast_origin[93]``; the inputs along the entry-1
  path into ``bcast_tmin[4]`` got none, since that endpoint's worst path
  on the global routes came from entry 3, whose inputs were not read.
- After extraction ``bcast_tmin[4]/D`` has 146.2 ps of setup slack at SS,
  room for one cell at the shared input, which is where the fix belongs.
  The global routes read that input's setup 85 ps worse than the
  extracted routes do.

So the fix is a planner that takes the shared input for a partial chain
when the branches are many, or a hold stage after routing on the
extracted parasitics; neither was tried in this run.

Sign-off of top-22
------------------

``signoff run signoff/rtu_top.toml --only ... --record`` in four chains of
runs side by side, each run with its own ``--out`` under ``build/so22``, on
top-22's GDS and final database. The memory filled twice (the LVS
check's process reached 34.4 GB beside the timing and clocks sessions),
and the DRC run was held with SIGSTOP from 23:39 to 00:51 while the
others ran. At 00:57 the disk filled: the runs' layout copies (about
3 GB a run), the DRC check's window files and the scratch databases had
used the 33 GB that were free, and the DRC, goals and routing runs and
the flat timing stopped with errors. Top-21's sign-off copies were
removed (their reports kept), and those runs were started again.

- ``lock,design,size,structure,equiv,rtl,placement,macros,grid,crossings,
  antenna,frozen,levels,rebuilt,faults -j 1`` (1,336 s): PASS lock,
  design, size (32,162 synthesized cells), structure, equiv (6 of 6), rtl
  (7 of 7), crossings (9 of 9), placement (4 of 4), grid (7 of 7), macros
  (7 of 7); levels OPEN (the lane's own run is open on its size).
- ``lvs -j 1`` (1,387 s): PASS, 7 of 7. The record item reports an error,
  since the run gives no figure to record.
- ``parasitics,corners,slack,electrical,sdc,constrained,exceptions -j 2``
  (4,798 s): PASS parasitics, corners (11 of 11), sdc (21 of 21),
  constrained (19 of 19), exceptions (3 of 3). Slack OPEN: setup
  -18.7 ps at SS (12 of 21,569 endpoints, -0.077 ns in all), the load bus
  from ``u_shell_loader.load_data[215]`` into lane 10; hold -19.6 ps at FF
  (29 endpoints, ``u_ray_store.origin[4][23]`` into
  ``u_bcast.bcast_origin[23]``), -17.2 ps at TT (20) and -14.9 ps at SS
  (18), the same in both modes. Electrical OPEN on slew at SS: 6 pins
  over 320 ps, worst ``hold_delay_12088/A`` (355.5 ps) and ``_45527_/A``
  (353.2 ps); TT and FF pass, and no pin is over its capacitance limit.
- ``clocks -j 1`` (4,806 s): 12 of 16 items pass. Port skew passes at SS
  (50.6 ps, ``lane_stall[0]`` at 0.8375 ns against a mean of 0.8881 ns)
  and misses at TT (55.9 ps, ``lane_stall[11]`` at 0.7231 against
  0.6672 ns, 2 of 1,099 port registers) and at FF (54.7 ps, 2). Clock-pin
  slew 175.4 ps at TT (``u_issue.exit_held[1][180]``, 48 of 7,694 pins).
  Latency 0.888 ns at SS, skew 0.149 ns.
- ``gatesim,power,ir -j 2`` (2,972 s): PASS gatesim (24 of 24) and power
  (341.88 mW at TT on the workload, 324.80 mW of it in the 12 lanes). IR
  OPEN: VDD 5.03% (35.2 mV) at lane 11's node and VSS 4.95% (34.6 mV) at
  lane 0's, as on top-21. Each lane's node is one point on the supply
  strap nearest its centre (lane 11's VDD at (791.592, 87.21 um) against
  its centre at (793.37, 87.21 um); lane 0's VSS at (360.696, 581.31 um)
  against (362.66, 581.31 um)), read from the check's voltage report and
  the lanes' placement; all 27.07 mW of a lane enter the grid there.
- ``bench,coverage,mutants -j 2`` (1,112 s): PASS bench (16 of 16),
  coverage (lines 99.7%, branches 99.4%), mutants (93.3%, control 100%).
- ``bench,goals -j 1`` (100 s, second try): PASS bench and goals.
- ``routing -j 2`` (4,182 s, second try): FAILS on three M6 spacing
  violations between wires (``load_data[258]`` twice, ``shell_data[23]``)
  and the notch's obstruction at x = 434.475 to 434.538 um, the detailed
  router's 6 markers; all other rule and connection items pass. Wire
  length 1,161,900 um. A pending row was added.
- ``drc -j 10`` (6,383 s, second try; held 72 minutes in the first try):
  PASS, 3 of 3 items (no wire, via, pin or cell of the database missing
  from the GDS; 258 rules run). The deck ran on 1,166 of the die's 5,829
  windows (the check's draw), and 305,450 markers in 19 rules that stock
  blocks break too were not judged, as its notes say. The record item
  reports an error, since the run gives no figure.

Own checks and flat timing on top-22
------------------------------------

- ``make -o .../rtu_top/6_final.odb -o .../rtu_lane/6_final.odb
  check-outline check-targets-lane check-targets-top check-scan-top``
  (the ``-o`` paths absolute: with relative paths make did not match the
  targets and began the hold stage again, since a comment in
  ``flow/top/hold.tcl`` had changed after top-22's run; it was stopped
  in its first round, before it wrote a stage database, though its
  working folder was reset): outline PASS;
  lane utilization 60.0%; SLVT 10.2% of the top's own cells (5,933 of
  57,932), 14.6% of the block (196,469 of 1,346,528), 14.8% in the lane:
  PASS; scan flush PASS on all six chains (four of 21,480 stages through
  the lanes' 48 segments, 7,630 and 54 hub flops; 7,684 scan flops on
  chains, 10 exempt).
- ``make flat-timing`` with ``FLAT_DIR=build/flat_timing22``, the top's
  netlist and SPEFs from ``build/so22/timing`` and lane-14's from its
  sign-off, one corner at a time (SS 898 s, FF 847 s; the first SS try
  stopped with the full disk). Setup -66.0 ps at SS (the broadcast into
  lane 8's ``origin[9]``), hold -66.5 ps at SS and -43.9 ps at FF into
  ``u_sort.record_exit``. Hub into lanes: the stall path +291.4 ps setup
  and +83.4 ps hold at FF; the broadcast -66.0 ps into lane 8, -44.0 ps
  into lanes 10 and 11; the load bus -25.7 ps into lanes 2 and 3 and
  +8.5 ps into lanes 10 and 11 (top-21: -24.2 ps). The compute-domain
  skew across the hierarchy is 205.7 ps at SS and 149.8 ps at FF
  (top-21: 212.0 and 154.2 ps).

The comment in ``flow/top/hold.tcl`` that gives the inverter's move was
corrected from 34 to 40 um after top-22's hold stage had started; the
script top-22 ran differs from commit d84c0bf in that comment only.
