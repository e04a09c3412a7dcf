Lane-18: the lane on the tile of the frozen outline
===================================================

Lane-18 is the RTL of commit 50cf834 on a tile of 3,024 sites by 580 rows
(163.296 x 156.600 um), the slot of the frozen outline's 5 x 4 grid
(``runs/top_outline_27.rst``). Its stages through the threshold swaps ran
with ``make lane THREADS=10`` on the flow of commit a12d971 (commit 64e90fd
changed none of the lane's inputs), and placement with ``make lane-place
THREADS=8``. The synthesis is lane-16's (same key): 12,263.7 um2, 112,375
cells and 7,928 flops.

.. list-table::
   :header-rows: 1

   * - stage
     - lane-18 setup (ps)
     - lane-18 hold (ps)
     - lane-16 setup (ps)
     - lane-18 time (s)
   * - detailed placement, ideal clocks
     - -25.0
     - +2.1
     - -21.4
     - 737 (timing repair)
   * - clock tree
     - -6.3
     - +9.9
     - -1.8
     - 1,536
   * - global route
     - -79.8
     - +8.2
     - -63.1
     - 847
   * - detailed route, extracted, before the swaps
     - -64.1
     -
     - -41.5
     - 6,108
   * - after the threshold swaps
     - -26.3
     - -2.5
     - -1.1
     - 199

Placement's cells take 52% of the core, and 56% after the clock tree.
Detailed routing ended with no violation after 1 h 33 min on 10 threads,
with a peak of 31.5 GB. Its log lost its first passes, since a second make
started the same stage in the same folder and truncated the file before it
was stopped (the process that kept running wrote the rest).

The swaps moved 3,037 cells to SLVT in six rounds, and 56 endpoints stayed
within 5 ps of setup. All 45 endpoints that miss come from two registers of
the ray's origin, ``origin[87]`` (30 endpoints) and ``origin[55]`` (15),
into ``u_transform.g_unit[1].difference[2]`` and
``u_transform.g_unit[0].difference[1]``: a fanout of the exponent bit
through a ``BUFx16f`` and a ``BUFx24`` into the subtraction's carry chain
of ``AOI21x1`` and ``OAI21x1`` cells, which have no stronger master::

    origin[87]$_DFFE_PP_/CLK        374.3   clock network delay (propagated)
    difference[2][18]$_SDFFCE_PP0P_/D  1374.0  data arrival time
                                    307.5   capture clock network delay
                                    -26.3   slack (VIOLATED)

Both registers sit three ``BUFx12`` below the origin's clock gate
(``_211975_``), and their clock arrives 19.3 and 16.3 ps after the
capturing registers' at SS.

Routed ECO
----------

The routed ECO first planned 4 setup size-ups (one cell a path, where a
stronger master exists), 6 slew size-ups, 5 clock drivers with a pin over
50 ps at SS (two masters up) and 1 hold cell. That plan leaves the 45
misses much as they are. Its detailed routing on 10 threads was stopped
at half of the first pass, in favour of the next plan.

The stage now also moves the clock pin of each register that launches a
setup miss to the input net of its leaf buffer, and plans hold cells for
the buffer's delay at FF at the register's inputs and on the paths it
launches (commit fe36f31)::

    [INFO FLW-0059] clock of origin[87]$_DFFE_PP_ moves ahead of clkbuf_4_12_0__107528_, 39.6 ps earlier at SS, 19.8 ps at FF, 19.3 ps after the capturing register
    [INFO FLW-0059] clock of origin[55]$_DFFE_PP_ moves ahead of clkbuf_4_6_0__107528_, 40.4 ps earlier at SS, 21.0 ps at FF, 16.3 ps after the capturing register
    [INFO FLW-0054] routed ECO plan: 15 cells sized up, 1 hold paths within 5 ps, 5 hold cells at 5 inputs, 0 paths without room
    [INFO FLW-0055] routed ECO: 15 cells sized, 5 hold cells added, 67 nets to route again

The first apply of this plan (12 threads) stopped in the router's second
pass, 40 minutes in, with 319 violations left::

    [ERROR DRT-1231] Pin u_buffer.shadow_low\[265\]$_DFFE_PP_/D does not have access point

That input belongs to a cell beside a resized one, on a net the ECO had
not touched. The apply step now routes again the nets of every cell within
1 um of a new or resized cell, in its row and the rows it touches (commit
fe36f31), which came to 699 nets::

    [INFO FLW-0055] routed ECO: 15 cells sized, 5 hold cells added, 699 nets to route again

The second apply stopped the same way in the router's third pass, 400
violations left, on the same pin. That input is 1.4 um from the resized
``_191194_`` (``NAND2x1`` to ``NAND2x2``), and its net is fed by a hold
cell of the clock-tree stage (``hold5172``), which feeds
``u_buffer.shadow_high[265]`` as well.

Whole route
-----------

Each of the three routed ECOs that kept the standing wires stopped the
same way, an hour in (lane-17 once, lane-18 twice). The lane's routed ECO
now removes every signal and clock wire after the edits and keeps the
guides (``ECO_REROUTE all``, commit 534bbe3), so that the detailed router
routes the whole lane again. The plan was the same as above (15 size-ups,
the two launch-clock moves, 5 hold cells)::

    [INFO FLW-0055] routed ECO: 15 cells sized, 5 hold cells added, 123050 nets to route again

``make lane THREADS=12`` ran the stage in 5,557 s: pin access 6 min and
detailed routing 1 h 19 min, peak 32.6 GB. Violations after each pass:
21,255, 2,427, 1,803, 105, 18, 9, 1, 1, 0. The final stage (233 s) read
+1.1 ps of setup and +2.3 ps of hold, 14,184 um2 of cells (56% of the
core). Views, abstract and GDS followed.

Sign-off
--------

``signoff run signoff/rtu_lane.toml -j 7 --record`` on the database of
commit 534bbe3 (66 minutes, beside the top's placement on 8 threads)::

    SIGNOFF FAIL rtu_lane (not signed off): 23 passed; failed: slack; open: size, clocks

Setup +1.1 ps and hold +2.4 ps in every corner and mode. Slack failed only
because ``signoff/pending`` still held rows for the setup and hold misses
of lane-16, which nothing failed under; those rows are removed, and
``signoff run signoff/rtu_lane.toml --only slack,clocks`` then read slack
PASS (30 of 30) and clocks OPEN on the one pin below. Other
figures: IR drop 0.234% (VSS) and 0.201% (VDD) against 0.5%, power
31.36 mW at TT, clock skew 111 ps at SS (arrivals from 268.7 ps at
``u_face.h[11][5]``, the next 291.7 ps, to 379.7 ps at ``u_face.dz1[11]``;
``u_face.h[11][5]`` hangs on ``clknet_2_2_0__107511_`` beside that net's
eight leaf buffers, one buffer above the other registers of its gate),
port skew 29.9 ps, 31,906 timed
endpoints, wire 434,041 um, DRC, LVS, routing, gatesim, equiv, rtl and
mutants passed (survivors 5, 8, 90 and 91 as before).

Open: size (108,180 cells against 81,000, as lane-16) and the clock pin
slew, 89.1 ps at TT against 60 ps on one pin of 7,928,
``u_ctrl.context_tmin[2][12]``. The tree builder hung that register on the
leaf net ``clknet_4_11__leaf__107479_``, whose driver stands at (64, 86) um
and whose 8 other sinks at x 34 to 56 um, y 63 to 75 um, while the
register stands at (124, 128) um: 28.5 fF of wire for 3.4 fF of pins. The
routed ECO sized that driver up to a ``BUFx24``, which does not shorten
the wire. The other sinks of the net read 41 to 54 ps. The remedy is to
move such a sink to the nearest leaf net of the same clock gate, as the
launch-clock move does. ``flow/pending/eco_route_far_sinks.patch`` does so;
its plan step alone ran on lane-18's routed database before the ECO::

    [INFO FLW-0064] clock of u_ctrl.context_tmin\[2\]\[12\]$_DFFE_PP_ moves from clknet_4_11__leaf__107479_ (106.7 um from its buffer, others 33.2 um) to clknet_4_12__leaf__107479_ (9.4 um), -6.2 ps at SS, -1.8 ps at FF

and five more registers of ``u_ctrl.context_tmin`` and ``context_tmax``
(85 to 87 um from their buffers, -2.9 to -5.8 ps at SS). It has not been
applied, routed or signed off.

``make check-targets-lane``: utilization 56.2% (14,184.4 of 25,227.8 um2,
at most 58%), SLVT 15.5% (19,145 of 123,340 cells), both pass.
``make check-scan-lane``: 4 chains of 1,982 flops, all 7,928 flops on
them, 513 bits flushed through each, 0 mismatches, pass.

The picture is ``runs/lane_route_18.png`` (``flow/top/picture.tcl`` on
``6_final.odb``).
