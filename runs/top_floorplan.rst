Top floorplan, power grid and placement
=======================================

The top is an L: a bounding box of W x H with W = 1.3 H, less the north-east
quarter, which belongs to the L1. ``flow/top/floorplan.tcl`` derives the
outline from the lane's LEF and four planned distances, places the lanes in
the 18 slots of a 6 x 4 grid, and puts the pins on the edges named in the
specification (``doc/plan.rst``, Physical plan). ``flow/top/pdn.tcl`` builds
the grid and ``flow/top/place.tcl`` places the hub's cells around the fixed
lanes.

We built the top twice:

- Stand-in (``make top-proto``): the planned tile of 80.4 x 93.2 um rounded
  to the grid, with the ports of ``rtl/rtu_lane.sv`` and a flop behind each
  port, under the top's first netlist (16 lanes, 31,938 cells).
- Placed lane (``make top-place``): the abstract and slow view written from
  the lane's detailed placement, under the netlist with ``NUM_LANES`` = 12
  (33,458 cells) from the synthesis trial (``runs/synth_trial.rst``).

Both ran the stages as they stand. The stand-in figures come from the run
before the last change to ``floorplan.tcl``, which rounds the largest
channel down to the grid and leaves that outline as it was.

Outline
-------

The tile is the lane's LEF size rounded up to whole sites and rows. The
least distances are 8 um for channels and edge margins and 4 um from each
tile or the hub to the notch lines, and no channel may exceed 12 um. Then:

- half width >= margin + 3 tiles + 2 channels + notch gap, in sites
- half height >= margin + 2 tiles + 1 channel + notch gap, in rows
- H = 4k rows and W = 26k sites. A row is 0.27 um and 6.5 sites are
  0.351 um, so W is exactly 1.3 H, and with k whole both half lines fall on
  the row and site grid. k is the least that holds both halves.
- The remainder goes to the channels first, up to 12 um, then to the
  margins.

.. list-table::
   :header-rows: 1

   * - item
     - stand-in
     - placed lane
   * - tile
     - 80.406 x 93.420 um (1489 sites, 346 rows)
     - 144.018 x 166.050 um (2667 sites, 615 rows)
   * - k
     - 384
     - 656
   * - bounding box W x H
     - 539.136 x 414.720 um
     - 921.024 x 708.480 um
   * - aspect
     - 1.3000
     - 1.3000
   * - channels, columns and rows
     - 8.100 and 8.100 um
     - 8.100 and 8.910 um
   * - edge margins, west/east and south/north
     - 8.100 and 8.370 um
     - 8.208 and 9.180 um
   * - gap to the notch lines
     - 4.050 um
     - 4.050 um
   * - hub (column 2, rows 1 and 2)
     - 80.406 x 194.940 um, 15,674 um2
     - 144.018 x 340.200 um, 48,995 um2
   * - area of the L
     - 167,693 um2
     - 489,395 um2

The core is the L drawn in by 1.08 um (4 rows, 20 sites). The placed lane
is 1.8 times the planned tile in each direction, so the outline with it is
1.7 times the plan's 538 x 414 um.

The die is the L itself. OpenROAD's ``initialize_floorplan`` takes a polygon
for the die and the core, the rows then stop at the notch, ``pdngen`` clips
every strap to the core, and the DEF carries the L as its DIEAREA. The
placer and routers work on the die's bounding box, so a hard placement
blockage and an obstruction on every routing layer cover the notch as well.
The outline check reads the bounding box and proves the quarter empty, so
it holds for either form of die.

Lanes
-----

The lanes are the instances whose master is ``rtu_lane``, ordered by the
index in their names. They follow one path through the L: out along the
north arm from the hub, back through the elbow and out along the east arm,
so that consecutive lanes, and the scan chains through them, are
neighbours. With fewer than 16 lanes the slots nearest the hub's inner
corner are kept, in path order.

Rows 0 and 2 are R0 and rows 1 and 3 MX. MX mirrors the tile about its x
axis, so the north-edge pins of rows 1 and 3 end on their south edges, and
the pins of rows 0 and 1 (and of 2 and 3) face each other across the
channel they share. The outline check works the pin side out from the
placed pin shapes rather than from the orientation name.

.. list-table::
   :header-rows: 1

   * - slot (column, row)
     - orientation
     - lane of 16
     - lane of 12
   * - 2, 3
     - MX
     - 0
     - 0
   * - 1, 3
     - MX
     - 1
     - 1
   * - 0, 3
     - MX
     - 2
     - empty
   * - 0, 2
     - R0
     - 3
     - 2
   * - 1, 2
     - R0
     - 4
     - 3
   * - 1, 1
     - MX
     - 5
     - 4
   * - 0, 1
     - MX
     - 6
     - 5
   * - 0, 0
     - R0
     - 7
     - empty
   * - 1, 0
     - R0
     - 8
     - 6
   * - 2, 0
     - R0
     - 9
     - 7
   * - 3, 0
     - R0
     - 10
     - 8
   * - 3, 1
     - MX
     - 11
     - 9
   * - 4, 1
     - MX
     - 12
     - 10
   * - 4, 0
     - R0
     - 13
     - empty
   * - 5, 0
     - R0
     - 14
     - empty
   * - 5, 1
     - MX
     - 15
     - 11

The hub's inner corner is the middle of its east edge, next to the notch
corner. Distances from it to the farthest lane of each arm are Manhattan,
to the lane's centre and to the middle of its pin edge:

.. list-table::
   :header-rows: 1

   * - arm
     - stand-in, 16 lanes
     - placed lane, 12 lanes
   * - north
     - lane 2: 369.5 and 322.8 um
     - lane 1: 486.2 and 403.1 um
   * - elbow
     - lane 7: 369.5 and 322.8 um
     - lane 6: 486.2 and 403.1 um
   * - east
     - lane 14: 377.6 and 330.9 um
     - lane 11: 471.4 and 554.4 um

The stand-in matches the 370 um route of the timing budgets. With the
placed lane the far pins are 400 to 550 um away, beyond what the 0.45 ns
share of the top was sized for.

Pins
----

Pins sit on every third track of the edge's layer (0.144 um) and are
0.24 um deep, and groups are laid in bus order. The floorplan stops if a
port is left without a place. Spans are those of the placed-lane build.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layer
   * - ``ray_*``, ``pclk``, ``presetn``, ``apb_*``, ``scan_in[5]``, ``scan_out[5]``
     - west, centred on H/2
     - y 328.5 to 380.0
     - M4
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[4]``, ``scan_out[4]``
     - notch's west-facing edge (x = W/2), from the inner corner up
     - y 355.3 to 355.9
     - M4
   * - ``shell_*``
     - notch's west-facing edge, above those
     - y 356.1 to 430.0
     - M4
   * - ``cand_*``
     - south, centred under the hub column
     - x 378.6 to 390.3
     - M5
   * - ``scan_in[3:0]``
     - edge nearest lane 0's scan pins (notch's west-facing edge)
     - y 533.1 to 533.5
     - M4
   * - ``scan_out[3:0]``
     - edge nearest the last lane's scan pins (east)
     - y 184.0 to 184.4
     - M4

Power grid
----------

The top's grid covers the hub, channels and margins, and its M8 and M9
straps cover the whole L but not the notch. M6 and M7 are left to the
trunks over the lanes, so the M5 straps stack straight up to M8.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per pair (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - rows
   * - M5
     - 0.12
     - 5.4
     - hub, channels, margins
   * - M8
     - 1.6
     - 10.8
     - whole L
   * - M9
     - 1.6
     - 10.8
     - whole L, block pins

- Vias M5 to M8 use a cut pitch of 0.08 um and M8 to M9 one of 0.114 um,
  which keep V6, V7 and V8 at the spacing the rules want.
- A macro grid on every ``rtu_lane`` puts stacks from M8 onto the lane's M5
  straps (240 to 270 stacks a lane in the stand-in build).
- Feed points stand for the chip's bumps on a 50 um pitch for each rail,
  VSS offset by half a pitch, and one point lands on every M9 strap of the
  net under a bump's 16 um pad. Bumps whose pad would leave the L are
  dropped. The stand-in build has 100 points on VDD and 80 on VSS, the
  placed-lane build 287 and 274. They are written to
  ``build/rtu_top/power_sources.toml`` as a ``[power.sources]`` table for
  the sign-off configuration to include.
- ``check_power_grid`` finds every shape connected on both nets in both
  builds::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement
---------

Global placement is timing driven at a target density of 0.60, followed by
port buffering, ``repair_design``, tie fan-out repair, setup repair and
detailed placement, all at the slow corner with the lane's slow view. The
stage stops on a constraint that matches nothing, an unconstrained endpoint
or a supply pin without a net. Routability mode is left off: the hub's
cells fill a tenth of the free area, and on an early trial it took global
placement from 1.5 to 6.5 minutes.

Two faults showed up while the stand-in was in use, and ``place.tcl`` now
handles both:

- ``scan_en`` is held at 0 by case analysis in the function-mode
  constraints, so ``buffer_ports`` and ``repair_design`` skipped it. On an
  early trial netlist its net from the inner corner to every lane was left
  at 539 ps of slew against the 320 ps limit. The stage now lifts the case
  while the trees are built and sets it again before setup repair.
- Legalizing moved cells up to 39 um out of the crowded strips along the pin
  edges, which left 38 load pins over the slew limit (worst 347 ps). A
  second ``repair_design`` and legalization now follow, and the stand-in
  build ends with none.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in, 16 lanes
     - placed lane, 12 lanes
   * - cells besides taps
     - 34,927 (4,956 um2)
     - 40,913 (5,600 um2)
   * - worst setup slack, slow corner, ideal clocks
     - -5.3 ps
     - -84.5 ps
   * - total negative slack
     - -11.9 ps
     - -420.2 ps
   * - max slew violations
     - 0
     - 0
   * - run time, grid and placement (4 threads)
     - 185 s and 359 s
     - 1,073 s and 1,056 s

``check_power_grid`` takes almost all of the grid stage's time. The
placed-lane build ran while other jobs loaded the machine, so its times are
high.

In the placed-lane build the worst endpoints are the candidate flops of
``u_issue``, which the south pins pull out of the hub under lane 7, and the
broadcast into lane 11 at the end of the east arm::

    u_issue.cand_data[76]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L) 1008.15 1092.66  -84.51 (VIOLATED)
    g_lane[11].u_lane/bcast_origin[69] (rtu_lane)             951.44 1007.25  -55.81 (VIOLATED)
    u_issue.cand_data[69]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L) 1008.39 1057.40  -49.01 (VIOLATED)

.. image:: top_floorplan.png

The picture is the placed-lane build with 12 lanes (``make top-picture``),
drawn without the supply nets so that the cells show. The ray intake follows
the channel at H/2 from the west pins, the hub's logic gathers in its lower
half, and the four unused slots hold only rows and taps.

Checks
------

``make check-outline`` holds the placed top to the floorplan targets: aspect
1.3 on the manufacturing grid and the half lines on the row grid; no row,
cell, pin, wire or strap in the notch; every tile fixed, on the site and row
grid, 4 um clear of the notch, in its planned orientation with its pins on
the planned edge, and no channel over 12 um; the pin sides above; no signal
pin or wire above M7, the flow's signal layer no higher, and straps on M8
and M9. Both builds passed::

    PASS aspect
    PASS notch
    PASS tiles
    PASS pins
    PASS layers
    OUTLINE CHECK PASSED

``make check-outline-selftest`` breaks one target at a time in the loaded
database and puts it back. In both builds all 14 cases failed the check
they aim at: a lane in the notch, off the grid, with a 13.1 um channel, or
flipped; a cell, a strap and a wire in the notch; a wire on M8;
``shell_valid`` and ``clk`` on the west edge; a candidate pin in the notch;
a pin on M8; the flow routing up to M8; and the die one site wider.

Open items
----------

- The outline follows the lane. At its placed size the L is 921 x 708 um,
  and the far lanes are beyond the plan's distances; the stand-in's figures
  hold only for a lane of the planned size.
- The top's stages read the synthesized netlist and the lane's placed
  database but do not build them: ``make top-synth lane-place`` comes
  first.
- The hub's own flops are not yet swapped to scan flops or stitched in the
  top's stages.
- No IR drop analysis was run; the feed points are written for sign-off's.
- No clock tree, routing or sign-off run exists for the top yet.
