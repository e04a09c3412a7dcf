Top-24: the top on lane-15's derated views
==========================================

Top-24 is the first top on the RTL of commit fcbb864 and the outline that
follows from lane-15's core, built with ``make top THREADS=8`` on the flow
of commit 4259fc4 and lane-15's views, whose setup and hold arcs carry the
lane side's 5% OCV (``flow/lane/derate_view.py``)::

    derate_view: early 0.95, late 1.05, clock insertion 372.04 ps from 1 tree arcs,
    largest hold 79.72 ps; 994 setup tables +37.20 ps and x1.05,
    994 hold tables +41.19 ps and x0.95

Floorplan
---------

The lane is 2,716 sites wide, which is not a whole number of the 8-site
step on which lanes stand, so its slot is 2,720 sites::

    rtu_lane is 2716 sites wide, its slot 2720 sites
    OUTLINE tile 146.880 x 169.290 um (2720 sites, 627 rows)
    OUTLINE box 939.276 x 722.520 um (17394 sites, 2676 rows), aspect 1.3000
    OUTLINE channels 8.208 um between columns, 9.180 um between rows
    OUTLINE farthest lane of the east arm: lane 10, 554.931 um to its centre, 470.286 um to its pin edge

The scan swap left exactly the six reset synchronizer flops plain, and the
outline check passes on the placed database.

Synthesis
---------

Yosys-abc crashed (signal 11) in ``map`` after ``dch`` on the top's netlist
at commit fcbb864, twice, at 4 and at 2 threads. Each of the commit's two
top-level changes alone (the SHELLS event, and the broadcast chain one
stage longer) mapped. On the extracted ABC input, ``strash; dch; map``
crashed with and without the timing constraints, and so did ``dch -f``
and ``dch -r``; ``strash; map`` (no choices), ``dc2``, ``dch -x`` and
``&get -n; &dch; &put`` mapped. The top now maps with ORFS's area script
with ``&dch`` (``flow/synth/top_area.abc``): 4,599.5 um2.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - total negative (ns)
     - worst hold (ps)
     - time (s)
   * - placement, ideal clocks
     - -53.5
     - -66.5
     -
     - 892
   * - clock tree, placement parasitics
     - -95.3
     - -30.5
     - -130.3
     - 547
   * - global route with the clock balance and slew repair
     -
     -
     -
     - 3,187

The global-route stage took 3,187 s against about 660 s on top-21, almost
all of it in the single-threaded ``repair_design`` on the global routes,
with no overflow.

Hold stage
----------

The first start of the hold stage planned 14,461 chain cells at 9,672
inputs in its first round (9,724 paths within 25 ps). Most of them are
scan shift paths (``SI`` pins, about 7,800 cells) and the two ports'
registers: 1,143 cells at 284 inputs of the shell loader's ``load_data``
and 1,203 at 272 of the ray intake's ``skid_data``. The second round's
global route then stopped the stage (GRT-0116): after 30 congestion
iterations in 37 minutes, 5 edges stayed over by one track, on M4 and M6
at x = 462.8 to 464.0 um and y = 454.3 to 472.0 um, beside the shell
port's pins on the notch's west edge. The nets there are the port's own
(``shell_data[213]``, ``[261]``, ``[297]`` and others) and chain nets.
Round 1's legalization had moved cells up to 50.1 um.

The stage was changed (``flow/top/hold.tcl``): chain cells are legalized
with a site free on either side, and the plan's routes, from which only
timing is read, may end with overflow. The second start:

.. list-table::
   :header-rows: 1

   * - round
     - paths within 25 ps
     - cells planned
     - given back for setup
     - largest move (um)
     - overflow
   * - 1
     - 9,724
     - 14,461 at 9,672 inputs
     - 0
     - 64.4
     - 0
   * - 2
     - 162
     - 211 at 159 inputs
     - 412 at 329 inputs
     - 3.0
     - 0
   * - 3
     - 121
     - 125 at 117 inputs
     - 74 at 74 inputs
     - 4.5
     - 0
   * - 4
     - 0
     - 0
     - 63 at 63 inputs
     - 0.0
     - 0

The report step's global route was clean (4.57% of the resource used,
1,413,862 um, 7.5 minutes). Its slew repair's legalization moved cells up
to 44.7 um without the padding, which the report step did not yet have,
and the incremental route after it was still in its congestion
iterations (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``) an hour later. The run was stopped
there, at 05:58. The stage now sets the padding for all its steps.

Not run
-------

Top-24 has no routed database, so its sign-off, flat timing, the scan
flush and the targets check at the top were not run. The timing of the
paths into the lanes with the derated views is known only from the stages
above. The next top is built on lane-16's views.
