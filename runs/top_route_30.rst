Top-30: the west margin kept free
=================================

Clean run clean-1 (``runs/signoff_run_1.rst``) stopped in the top's hold
stage. The placer had put the ray intake and the ray store in the west
margin, a strip 9.072 um wide between the die edge and the lanes of column
0, next to the ray ports. The hold chains at their inputs then spilled
along the strip, and the report step's global route overflowed M4 and M6
at lane 4's west edge (98 tracks, GRT-0116).

Top-30 is the top of commit aea4cfd on lane-19's views, run from placement
with ``make top THREADS=12`` in the build folder of clean-1, whose lane is
lane-19 to the last digit. The floorplan, scan swap and grid stages are
clean-1's (same keys).

Fix
---

A placement blockage now covers the margin's rows between their end cells
(x = 1.188 to 7.884 um, the core's full height), so no cell is placed in
the strip, and the hold stage's chains cannot be either. The cells that
stood there moved into the channel from the ports to the hub (the input
buffers and the ray intake) and to the hub's west edge (the ray store):

.. list-table::
   :header-rows: 1

   * - cells
     - clean-1, centroid x (um)
     - clean-1, in the margin
     - top-30, centroid x (um)
     - top-30, in the margin
   * - ``u_ray_intake`` (561)
     - 61.6
     - 248
     - 113.6
     - 0
   * - ``u_ray_store`` (2,150)
     - 118.9
     - 557
     - 190.9
     - 0
   * - ``u_bcast`` (419)
     - 175.9
     - 55
     - 213.7
     - 0
   * - every cell
     -
     - 2,524
     -
     - none but the rows' end cells

Two other ways to move the same cells were tried at placement and dropped:

- A fence region for the intake and the store at the hub's north-west
  corner. The global placer counts the fixed area of the whole L into the
  region (143,952 um2 of fixed cells in a 10,000 um2 region, then "target
  density too low", GPL-0302, and a divergence at the first iteration,
  GPL-0304), with inclusive and exclusive regions alike.
- The same square kept by hand: the cells spread over it in the order of a
  quadratic placement and fixed during global placement. Setup read
  -157.7 ps (tns -39.2 ns) after placement's repair, the worst path being
  the issue queue's ``head_key`` to ``cand_data``, strung 290 um north into
  the channel above lane 1.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps)
     - time (s)
     - notes
   * - placement, ideal clocks
     - -30.2 (tns -0.355 ns)
     -
     - 583
     - clean-1 -37.8 ps (tns -0.149 ns), top-28 -26.4 ps
   * - clock tree and balance
     - -108.7 (tns -32.3 ns)
     - -136.5
     - 171
     - before repair; 112 balance buffers
   * - global route
     -
     -
     - 1,788
     - no overflow (6.22% of the resources used); 1,294 buffers in 803
       nets for slew
   * - hold
     - -93.0 (tns -37.9 ns)
     - -21.0
     - 1,201
     - chains of 14,333, 270 and 115 cells in three rounds, 421 given back
       for setup; 14,297 chain cells at 9,507 inputs, 417 inputs refused;
       the report step's route has no overflow (6.36%)
   * - detailed route
     -
     -
     - 1,332
     - violations after each pass 13,727, 1,700, 1,098, 63, 24, 24, 0;
       peak 15.2 GB
   * - threshold swaps
     - -83.4 (tns -1.94 ns)
     - -14.6
     - about 200
     - 1,746 cells to SLVT, 46 kept for hold, 6 drivers to SLVT for slew;
       on the extracted routes
   * - routed ECO
     -
     -
     - 995
     - 38 cells sized up (26 clock drivers), 92 hold cells; 1,807 nets
       routed again, violations after each pass 3,483, 176, 84, 3, 3, 0
   * - last swaps and final
     - -86.1 (tns -0.323 ns)
     - +0.1
     - 190
     - 316,348 um2 with the lanes (55% of the core); the flow's timing

The hold stage's figures are the report step's, on the global routes.
Top-28 read -153.0 ps of setup and -27.1 ps of hold at the same point. Each
plan step's route was clean too, where clean-1's overflowed by 241 after
the first round::

    [INFO FLW-0040] hold round 1: 9295 paths within 25 ps, 14333 cells planned at 9244 inputs, 0 given back for setup at 0 inputs
    [INFO FLW-0040] hold round 2: 194 paths within 25 ps, 270 cells planned at 191 inputs, 364 given back for setup at 361 inputs
    Total         36829325       2341786            6.36%             0 /  0 /  0

The picture ``runs/top_place_30.png`` (``flow/top/picture.tcl`` on
``3_place.odb``, halved) shows the margin empty, the ray intake and the
input buffers along the channel between lanes 4 and 3, and the hub's cells
in the north half of column 1. ``runs/top_route_30.png`` is the routed
top (``6_final.odb``, halved): the ray nets run east along that channel.

Setup after the threshold swaps
-------------------------------

All but five of the 89 failing endpoints start at the input ``cand_ready``
(427 ps of input delay): the stall copies ``lane_stall[10]`` and ``[11]``
(-83.4 and -79.7 ps), ``lane_stall[2]`` and ``[3]`` (-56.4 and -54.0 ps),
and the issue queue's ``cand_data`` and ``next_key`` (down to -40.4 ps).
The broadcast, which failed on top-28, has no failing endpoint. The worst
path runs from the port under the hub (x = 262 um) through the stall logic
at the hub and five buffers along the channel to lane 10's copy at
x = 732 um, and that copy is clocked 65.6 ps before the clock arrival from
which the port budget counts::

    1012.0 1012.0   clock network delay (propagated)
     427.0 1439.0 ^ input external delay
      ...
                  2036.3   data arrival time
     946.4 2013.1   clock network delay (propagated)
                   -83.4   slack (VIOLATED)

On top-28 the same path read -28.7 ps at sign-off. Why the copy's leaf is
65.6 ps early here was not examined.

Sign-off of top-30
------------------

``signoff run signoff/rtu_top.toml --only ...`` in six runs side by side,
each with its own ``--out`` under ``build/so30``, beside the top's views
and later the own checks. The flow's final stage read -86.1 ps of setup
on the path that sign-off reads at -68.4 ps.

- ``lock,design,size,structure,equiv,rtl,placement,macros,grid,crossings,
  antenna,frozen,levels,rebuilt,faults -j 1`` (798 s): PASS lock, design,
  size (32,391 synthesized cells), structure, equiv, rtl, placement,
  macros, grid, crossings. Levels OPEN: the lane's whole run (clean-1)
  reads OPEN on size.
- ``lvs -j 1`` (1,135 s): PASS, 7 of 7.
- ``gatesim,power,ir -j 2`` (1,967 s): gatesim PASS 24 of 24, power PASS
  (394.88 mW at TT on the workload). IR OPEN: VDD 4.70% (32.9 mV) at lane
  10's supply node, VSS 5.08% (35.6 mV) at lane 2's, against 2.5%.
- ``parasitics,corners,slack,electrical,sdc,constrained,exceptions -j 2``
  (3,414 s): PASS parasitics, corners, sdc, constrained, exceptions. Hold
  passes (+1.3 ps at FF, +12.7 ps at SS). Setup OPEN, four endpoints::

      -0.0684 cand_ready -> lane_stall[10]
      -0.0642 cand_ready -> lane_stall[11]
      -0.0320 cand_ready -> lane_stall[2]
      -0.0296 cand_ready -> lane_stall[3]

  Electrical OPEN on slew: the SE pins of six clock-gate clones at every
  corner and in both modes, up to 621.0 ps at SS
  (``clone_2__55467__clone15``). Three of them share one scan-enable net,
  whose BUFx24 drives 21 SE pins spread over 308 x 339 um. The functional
  mode holds ``scan_en`` by case analysis, and only placement lifts the
  case for its repair.
- ``clocks -j 1`` (3,411 s): OPEN, 11 of 16 items. Port skew 77.8 ps at
  SS, 67.6 ps at TT and 58.8 ps at FF against 53.3 ps, all on stall copies
  (``lane_stall[9]`` clocked at 1.012 ns against a mean of 0.9345 ns at
  SS); clock pin slew 156.4 ps at TT on 86 of 7,695 pins
  (``u_ctrl_regs.counted[6]``).
- ``routing,bench,mutants,coverage,goals -j 2`` (2,309 s): PASS, wire
  1,335,700 um, no router violation; bench 16 of 16 (2,400 tests per 1000
  cycles, first candidate after 59 cycles).
- ``drc -j 1``: stopped unfinished. It cut the layout into 1,166 windows
  and judged them one at a time, 92 in the first 65 minutes; a second run
  with ``-j 12`` was stopped while still cutting, since it could not end
  before these records had to be written.

Flat timing
-----------

``make own-checks`` with ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_SS`` and
``FLAT_TOP_SPEF_FF`` set to the timing run's files under
``build/so30/timing`` and the lane's from clean-1's sign-off. The verdict
is OPEN, since ``signoff/pending`` names exactly the five items that fail::

    FAIL skew:                 216.9 ps at SS, 133.0 ps at FF
    PASS stall setup:          313.7 ps at SS, 618.0 ps at FF
    PASS stall hold:           216.7 ps at SS, 113.9 ps at FF
    FAIL broadcast setup:      -27.7 ps at SS, 393.8 ps at FF
    PASS broadcast hold:       99.8 ps at SS, 54.8 ps at FF
    FAIL load bus setup:       -27.2 ps at SS, 367.2 ps at FF
    PASS load bus hold:        165.3 ps at SS, 54.9 ps at FF
    FAIL whole design setup:   -45.2 ps at SS, 143.9 ps at FF
    FAIL whole design hold:    -81.6 ps at SS, -68.1 ps at FF
    PASS report:               every figure found
    flat_timing: FAIL, 5 of 10 items

The broadcast's flat figure (-27.7 ps into lane 10) improved from top-28's
-64.0 ps, and the whole design's worst setup path is the ``cand_ready``
path of sign-off. Clock arrivals at SS run from 813.8 ps (lane 2's
``u_face.h[11][5]``) to 1,030.7 ps (the hub's
``u_issue.exit_held[0][293]``).

Own checks
----------

The same ``make own-checks`` run passed check-reset-x and its self-test,
check-targets-lane and -top (SLVT 11.1% of the top's own cells, 15.6% of
the block), check-scan-lane and its self-test, check-outline,
check-views-derate, flat-timing-selftest and own-checks-selftest. Three
checks failed for faults of their own, which commits 769be07 and cea2363
mend:

- check-targets-selftest stopped with ODB-0368 when it swapped a
  dont_touch clock buffer of the top;
- check-scan-top found the six reset synchronizer flops off the chains,
  though they are listed as exempt, because the netlist writes them as
  escaped identifiers;
- check-outline-selftest crashed (signal 11) when it created a second wire
  on a routed net.

After the fixes, ``make own-checks`` on those three alone read PASS for
each on the same databases: the targets self-test
caught all of its broken targets on both levels, the outline self-test all
16, and the top's scan flush passed (7,689 flops on chains scan_in[4] and
[5] with the six synchronizer flops exempt, 48 lane segments on chains 0
to 3, no mismatch in 24,297 shift cycles, 488 s).

Not run
-------

- ``make signoff`` as one run, and so the record check (``--record``).
- DRC to its end (above). Top-28's DRC was not run either; top-23's took
  2.7 hours.
