Top-28: the top on lane-18's views inside the frozen outline
============================================================

Top-28 is the top of commit 534bbe3 (the commits after it change no input
of the top) on the frozen outline (867.672 x 667.440 um, the hub in column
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

Not run
-------

The session stopped while the threshold-swap ECO stage ran, after detailed
routing. The swaps, the routed ECO, the final stage, the GDS and views, the
top's sign-off, flat timing and the top's own checks (outline, targets,
scan flush) have not run on top-28. The databases through detailed routing
stay in the build folder, keyed by content.
