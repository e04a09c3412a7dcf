Top-28: the top on lane-18's views inside the frozen outline
============================================================

Top-28 is the top of commit 534bbe3 through detailed routing and of commit
4b9a7a2 for its routed ECO and final stage (run with ``make top THREADS=8``
and the lane's files held old with ``make -o``, since the lane's keys
then named lane-18's routed ECO script) on the frozen outline (867.672 x 667.440 um, the hub in column
1 of the south band, ``runs/top_outline_27.rst``) with lane-18's final,
derated views (``runs/lane_route_18.rst``). It runs
with ``make top THREADS=8``; the floorplan, scan swap and grid stages are
top-27t's (same keys, the lane's abstract unchanged since lane-18's
floorplan). Placement ran beside lane-18's sign-off (7 cores).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps)
     - time (s)
     - notes
   * - placement, ideal clocks
     - -26.4 (tns -0.142 ns)
     -
     - 1,198
     - 313,997 um2 of cells with the lanes, 55%
   * - clock tree and balance
     - -140.5 (tns -62.3 ns)
     - -146.5
     - 474
     - lane tree delay 299.9 ps in the view; hub sinks balanced to
       990 ps at SS, 347 balance buffers
   * - global route
     -
     -
     - 2,429
     - no overflow (6.28% of the resources used); repair_design 884 slew
       misses, 1,241 buffers
   * - hold
     - -153.0 (tns -83.9 ns)
     - -27.1
     - 4,872
     - 14,472 chain cells at 9,436 inputs, 583 inputs refused
   * - detailed route
     -
     -
     - 4,396
     - violations after each pass 14,348, 2,108, 1,477, 58, 21, 20, 20,
       0; first pass 27.8 min, peak 11.3 GB

The hold stage's figures are the report step's, on the global routes. The
worst setup path runs from ``u_sort.work[7][13]`` through about thirty
levels of the sort's compare logic; top-22 read -157.0 ps (tns -21.5 ns)
at the same stage, and its threshold swaps and routed ECO took it to
-4.7 ps at sign-off.

Trial on views of the placed lane (top-28t)
-------------------------------------------

Before lane-18's views existed, the same stages ran in their own folder
(``TOP_DIR=build/rtu_top28t``, ``TOP_LANE_VIEWS=build/lane_early``,
``THREADS=3``). The clock tree read -537.3 ps of setup and -493.5 ps of
hold: the view of the placed lane, with no tree, gives its clock pin a
max_clock_tree_path of 856.1 ps, and the tree builder's latency balance put
573 delay buffers into the hub's tree to meet it (hub sinks at 1,580 ps
against 990 ps on the routed views). Global routing had no overflow (6.08%
used, 2,403 s). The trial was stopped at the hold stage; it shows that the
top's tree must be built on views with the lane's tree in them.

Threshold swaps, routed ECO and final stage
-------------------------------------------

- Threshold swaps (about 3 minutes): 2,764 cells to SLVT, 47 kept for
  hold, 15 drivers to SLVT for slew; setup -42.5 ps (tns -0.349 ns), hold
  -27.3 ps on the extracted routes. The worst setup paths run from the
  broadcast registers ``u_bcast.bcast_origin[44]`` and ``[65]`` into lanes
  10 and 11; the worst hold path is inside the hub, ``u_issue.key_held``
  into ``u_issue.head_key`` with the capture clock 84 ps later at FF.
- Routed ECO plan: 12 setup size-ups, 8 slew size-ups, 32 clock drivers
  with a pin over 50 ps at SS (two masters up), 165 hold cells at 160
  inputs. Its first apply stopped at once: some of those clock drivers are
  the balance's buffers, which ``flow/top/clock_balance.tcl`` marks
  dont_touch (ODB-0368). The apply now lifts the mark around each size
  change and sets it again (commit 4b9a7a2). The far-sink step, new in the
  same commit, first moved three registers of ``u_issue.exit_held`` to a
  leaf 0.8 um nearer than their own (78.3 to 77.5 um), which gains
  nothing; it now takes only a leaf at most half as far, and at the top
  found none for the 11 registers that qualify::

      [INFO FLW-0065] clock of u_issue.exit_held\[1\]\[100\]$_DFFE_PP_ stays on clock_balance_net_218 (78.3 um from its buffer): no leaf of the same gate at half the distance within 10 ps with room

- Routed ECO apply (6,143 s in all): the first attempt stopped in the
  router's third pass on DRT-1231 (``u_shell_loader.shell_id[1][304]``'s
  SI, no access point); the retry routed that pin's neighbourhood again
  (2,714 nets) and ended with no violation after five passes (5,314, 263,
  161, 1, 0; 40.6 min, peak 15.5 GB).
- Final (247 s): 316,354 um2 with the lanes (55% of the core), setup
  -27.0 ps (tns -0.198 ns), hold +4.0 ps on the flow's timing.

Sign-off of top-28
------------------

``signoff run signoff/rtu_top.toml --only ...`` in four chains side by
side, each with its own ``--out`` under ``build/so28``, from 06:10, beside
lane-19's routed ECO and sign-off. DRC was not run (it took 9,739 s on
top-23). Memory and swap filled while the top's LVS (22 GB) and the lane's
gate-level compiles ran together; the lane's sign-off was held with
SIGSTOP for about 13 minutes.

- ``lock,design,size,structure,equiv,rtl,placement,macros,grid,crossings,
  antenna,frozen,levels,rebuilt,faults -j 1`` (2,226 s): PASS lock,
  design, size (32,391 synthesized cells), structure, equiv, rtl,
  crossings, grid, placement, macros. Levels FAILED: the lane's sign-off
  folder then held lane-18's full run, which read FAIL (its two stale
  pending rows, ``runs/lane_route_18.rst``).
- ``lvs -j 1`` (2,933 s): PASS, 7 of 7.
- ``gatesim,power,ir -j 2`` (5,546 s): gatesim FAILED, 0 of 24: in every
  random-start run the lane's assertion ``a_transforming``
  (``rtl/rtu_lane_ctrl.sv``) fired at the first clk edges, from random
  register values, before the registered reset reached the lanes. The
  bench now keeps the design's assertions off until its first reset has
  been applied for its full length (commit 4201a78), and ``--only
  bench,gatesim`` again on the same netlists passed bench 16 of 16 and
  gatesim 24 of 24. Power PASS, 394.81 mW at TT on the workload (each lane
  at its own 31.36 mW). IR OPEN: VDD 4.69% (32.9 mV) at lane 10's supply
  node, VSS 5.08% (35.5 mV) at lane 2's, against 2.5%; the top's own
  cells read at most 2.0% (0.686 V). In the check's current file, the 420
  M5-to-M6 vias over lane 10 carry 45.7 mA; those on the two M8 rows
  beside the lane's middle carry up to 0.91 mA each, against a mean of
  0.11 mA, since the analysis joins each lane's supply node to the middle
  of each of its straps.
- ``parasitics,corners,slack,electrical,sdc,constrained,exceptions -j 2``
  (8,361 s): PASS parasitics, corners, sdc, constrained, exceptions. Hold
  passes everywhere (+7.9 ps at FF, +11.7 ps at SS). Setup OPEN: -28.7 ps
  at SS on 32 of 21,581 endpoints (-0.288 ns in all): ``cand_ready`` into
  ``lane_stall[10]`` and ``[11]`` (-28.7 and -25.2 ps) and the broadcast
  registers ``bcast_origin[41]`` to ``[44]`` and ``[65]`` into lanes 10
  and 11 (-27.0 ps). Electrical FAILED on slew: 7 pins over 320 ps at SS,
  the SE pins of five clock-gate clones (up to 435.3 ps), a hold cell's
  output (377.6 ps) and ``u_ray_store.origin[5][30]``'s D (385.8 ps); the
  routed ECO planned its slew size-ups before its own edits, and nothing
  after it repairs slew.
- ``clocks -j 1`` (8,434 s): OPEN, 13 of 16 items: port skew 55.6 ps at SS
  (3 of 1,100 port registers, ``u_shell_loader.load_data[136]`` at
  0.842 ns against a mean of 0.898 ns) against 53.3 ps; clock pin slew
  158.2 ps at TT on 93 of 7,695 pins (``u_issue.exit_held[1][28]``).
  Clock skew 144.1 ps, latency 897.5 ps at SS.
- ``routing -j 2`` (3,099 s, after the power chain): PASS, 6 of 6; wire
  1,407,624 um, 659,420 vias, no router violation.

Where the setup misses come from
--------------------------------

At placement (ideal clocks, placement's parasitics) the broadcast
registers had 131.6 ps to spare at their inputs and -20.0 ps at their
outputs, and the stall copies -26.4 ps at their inputs and +314.4 ps at
their outputs. The placer put the 96 origin registers at x = 5 to 187 um
(median 6 um), next to the ray store that feeds them: for a driver inside
its sinks' box the wire costs the same anywhere, so nothing pulls it
toward the lanes. Lanes 10 and 11 stand at x = 695 to 858 um. The stall
copies stand beside their lanes, about 500 um from ``cand_ready`` on the
south edge.

Two placement trials (``make`` of ``3_place.odb`` only, in folders of
their own, on lane-18's views, 3 threads) held the broadcast roots during
global placement at the point whose greatest Manhattan distance to the
lanes' pins is least (about 272, 251 um), as
``flow/pending/place_broadcast_roots.patch`` does; detailed placement then
legalized them:

.. list-table::
   :header-rows: 1

   * - run
     - worst setup (ps)
     - tns (ns)
     - broadcast in / out (ps)
     - stall copies in (ps)
     - load bus in / out (ps)
   * - top-28
     - -26.4
     - -0.142
     - +131.6 / -20.0
     - -26.4
     - +272.1 / +35.7
   * - top-29p, ``bcast_`` pins (400 cells held)
     - -100.7
     - -3.601
     - +265.1 / +52.7
     - -100.7
     - +282.3 / -81.0
   * - top-29q, ``bcast_`` and ``load_`` pins (1,004 cells)
     - -60.0
     - -4.103
     - +79.6 / +55.3
     - -12.6
     - -55.2 / -15.3

The broadcast gains what it needs in both, but the placement around the
held cluster moves: in top-29p the issue queue's ``cand_data`` (-98.7 ps)
and the north arm's stall copies, in top-29q ``u_issue.exit_held``
(-60.0 ps) and the per-lane load selects, which the trial held at their
single lane's pins. The patch is not in the flow.

Flat timing of top-28
---------------------

``make flat-timing`` with ``FLAT_DIR=build/flat_timing28``, the top's
netlist and SPEFs from ``build/so28/timing`` and lane-18's from its
sign-off, one corner at a time (SS 1,893 s, FF 1,612 s)::

    FAIL skew                 214.3 ps at SS, 117.9 ps at FF
    PASS stall setup          314.9 ps at SS, 630.6 ps at FF
    PASS stall hold           209.4 ps at SS, 106.2 ps at FF
    FAIL broadcast setup      -64.0 ps at SS, 341.6 ps at FF
    PASS broadcast hold       137.6 ps at SS, 86.5 ps at FF
    FAIL load bus setup       -12.4 ps at SS, 398.4 ps at FF
    PASS load bus hold        198.5 ps at SS, 86.4 ps at FF
    FAIL whole design setup   -64.0 ps at SS, 179.8 ps at FF
    FAIL whole design hold    -87.4 ps at SS, -59.8 ps at FF
    PASS report               every figure found
    flat_timing: FAIL, 5 of 10 items

Clock arrivals at SS run from 766.4 ps (the hub's
``u_issue.exit_held[1][155]``) to 980.7 ps inside lane 0. The broadcast
misses into lanes 10 (-60.1 ps) and 11 (-64.0 ps), the same paths that
read -23.8 and -27.0 ps at sign-off on the lanes' views; the worst hold is
``u_sort.record_exit`` (-87.4 ps at SS), as on top-23.

Own checks
----------

``make -o build/rtu_top/6_final.odb -o build/rtu_lane/6_final.odb
check-outline check-targets-top``: outline PASS (size within the frozen
outline, aspect, notch, tiles, pins, layers); SLVT 12.0% of the top's own
cells (7,342 of 61,376) and 15.4% of the block (237,082 of 1,541,456),
PASS. ``make check-scan-top`` was not run on top-28.

The picture is ``runs/top_route_28.png`` (``flow/top/picture.tcl`` on
``6_final.odb``, halved): the lanes in pink, the hub's cells in column 1
of the south band, the broadcast and load-bus trunks in blue along the
channels between lane rows, and the notch's blockage in purple.

Not run
-------

DRC, ``make check-scan-top`` and mutants, coverage and bench at the top
(bench ran with gatesim) on top-28. Top-28 stands on lane-18's views; the
lane is now lane-19 (``runs/lane_route_19.rst``), and the next top runs
from placement on lane-19's views.
