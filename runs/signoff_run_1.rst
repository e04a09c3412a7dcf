Clean run 1: make signoff from an empty build folder
====================================================

``make signoff`` from a clean checkout of commit 8a2ad47 built and judged
the lane, then stopped before the top's first stage::

    SIGNOFF OPEN rtu_lane (not signed off): 26 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    sha256sum: build/synth/rtu_top/results/asap7/rtu_top/base/1_2_yosys.v: No such file or directory
    make: *** [flow/top.mk:84: build/rtu_top/keys/floorplan.key] Error 1

The top's floorplan key hashes the top's netlist and the lane's abstract,
which only the floorplan database named, as order-only prerequisites.
Make builds a target's normal prerequisites first, so the key was computed
before the top's synthesis had run. The place key read the lane's Liberty
views in the same way. The same failure came back in seconds from an empty
build folder with ``make top-floorplan``.

Fix
---

- Each of the top's keys names the generated files that it reads as
  prerequisites (commit 3fb42d7). ``make -n`` from an empty build folder
  then orders both syntheses, the lane's floorplan to grid and abstract,
  and the top's floorplan key, and for ``make top`` the lane's views ahead
  of the top's place key.
- ``make signoff`` runs each judging step whatever the step before read,
  and ends with both verdicts and a line per own check (commit 0ce12a3).
- ``signoff/pending`` lists the top's ``levels`` check (the lane reads
  OPEN on size) and its ``record`` check (``runs/signoff.csv`` holds
  top-23's figures).

The run
-------

``make -j 2 signoff THREADS=12`` from an empty build folder on commit
3fb42d7 plus the uncommitted ``make signoff`` changes of 0ce12a3, started
at 13:20. With ``-j 2`` make builds the top's floorplan and grid beside the
lane's placement. The makefiles that this run read still had the old
``signoff`` recipe, which runs the top's sign-off with 8 checks side by
side, so the run was stopped before that step, and the top's sign-off and
the own checks were left to ``make signoff-top`` and ``make own-checks``
(below).

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - result
   * - lane synthesis, floorplan, scan swap, grid
     - about 420
     - 112,375 cells
   * - top synthesis, floorplan, scan swap, grid
     - beside the lane's
     - ``OUTLINE box 867.672 x 667.440 um``, aspect 1.3000
   * - lane placement (global, stitch, repair, detail)
     - 485
     - setup -25.0 ps, ideal clocks
   * - lane clock tree
     - 693
     - setup -6.3 ps, hold +9.9 ps
   * - lane global route
     - 623
     -
   * - lane detailed route
     - 2,277
     - 0 violations
   * - lane ECO swaps
     - 103
     - 3,037 cells to SLVT, 15 kept for hold
   * - lane routed ECO
     - 2,556
     - 15 cells sized, 5 hold cells, whole lane routed again
   * - lane last swaps and final
     - 188
     - 265 cells to SLVT, setup +5.1 ps
   * - lane sign-off (``-j 8``)
     - about 2,000
     - SIGNOFF OPEN, 26 passed, size open
   * - top placement
     - 648
     - setup -37.8 ps, ideal clocks (top-28: -26.4 ps)
   * - top clock tree
     - 216
     - setup -153.4 ps, hold -145.4 ps before repair
   * - top global route
     - 1,819
     - no overflow, 6.25% of resources
   * - top hold
     - 3,450, stopped
     - chains of 14,424, 148 and 197 cells in three rounds, 838 given back for setup; the report step's route overflowed (GRT-0116)

The lane's figures equal lane-19's (``runs/lane_route_19.rst``): setup
+5.117 ps at SS, hold +0.102 ps at FF, power 31.3667 mW, wire length
433,720.5 um and 108,177 logic cells, so the record check passed against
``runs/signoff.csv``. The lane's flow took two hours on this machine
(detailed routing 2,277 s against lane-18's 6,108 s).

The top's hold stage
--------------------

The top stopped in the hold stage's report step, whose global route must
be clean because the detailed router takes its guides::

    M4             3475693        381928           10.99%             1 /  0 / 16
    M6            11799568        714918            6.06%             2 /  0 / 82
    Total         36829372       2542775            6.90%             3 /  0 / 98
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: hold.tcl, 152 GRT-0116

The plan steps let overflow through: 241 after the first round's 14,424
chain cells, 86 after the third. A congestion report of the route after the
second round (the same database, routed again with
``-congestion_report_file``) puts all 101 overflowing edges, 128 tracks
in all, in one place: x = 9.1 to 14.8 um and y = 240 to 286 um, at the
west edge of lane 4, where the top may use M6 and M7 only. The nets there
are the ray input (``ray_data``), ``bcast_origin``, ``range_origin`` and
392 chain nets. The placer put the ray store's registers in the west
margin, a strip 9.072 um wide between the die edge and lane 4 (for
example ``u_ray_store.origin[5][31]`` at x = 3.3 um, beside the input
buffer of ``ray_data[41]`` at 1.2 um). Their D and scan inputs took
chains, and the chain cells, padded one site each side, found no room in
the strip and were placed along it, as far as 29 um away in the nets we read
(``hold_delay_6039`` at y = 229.2 um for a register at 257.9 um), so their nets run along the
strip and cross into the lane's edge.

Top-28 went through the same stage on lane-18's views with 14,472 chain
cells and a clean route, so the margin was already nearly full there.
Keeping the ray store out of the west margin, or its chains at the far end
of each path, needs a new placement of the top. Neither is in this run.

Not run
-------

- The top's detailed routing, ECO, routed ECO, final stage and GDS, its
  sign-off and the own checks.
- The changed ``signoff`` recipe of commit 0ce12a3 has run only in a probe
  with a stand-in ``signoff`` command and stand-in checks (the commit
  message gives the cases).
