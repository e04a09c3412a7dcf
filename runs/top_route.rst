Top routing (top-9 to top-11)
=============================

Runs top-9, top-10 and top-11 took the top from its grid to detailed
routing. All three placed and clocked the top on lane-8's final views
(``TOP_LANE_VIEWS=build/lane8``, the views of the routed lane-8); lane-10,
routed in the same session, has the same abstract (byte for byte), and the
top's sign-off reads lane-10's views.

Placement
---------

With M6 and M7 at their full capacity in global routing and the lane-8
final views, placement reached +8.95 ps at SS with no failing endpoint
(top-8: -46.5 ps on lane-8's early views). 118 clock-gate clones; the
hub's chains hold 7,630 (``clk``) and 59 (``pclk``) flops.

Clock balance
-------------

After the tree the hub's registers arrived in two groups at SS (M5 wire
resistance, placement parasitics): the free-running registers early, behind
a chain of 28 BUFx12 that pads them to the lanes, and the registers behind
the gates later, some over long wires. With the lane's own tree (303 ps,
the mean of its view's clock tree paths) the lanes' registers were 100 to
170 ps before the hub's median. ``flow/top/clock_balance.tcl`` puts BUFx4
in series at the driver of each leaf net that arrives more than 20 ps
before the median of all sinks::

    BALANCE before sinks by arrival (ps): 960:8 980:259 1000:330 1020:1262 1040:1617 1060:1220 1080:1352 1100:627 1120:959 1140:4 1160:2 1180:4
    BALANCE target 1066.6 ps, window 20 ps
    BALANCE round 1: 210 nets delayed, 303 buffers in all
    BALANCE round 2: 12 nets delayed, 323 buffers in all
    BALANCE after sinks by arrival (ps): 1040:1371 1060:3189 1080:1496 1100:619 1120:959 1140:6 1160:2 1180:2

The first version used ``insert_buffer -load_pins``; where the given pins
were all the net's loads it put the buffer ahead of the driver instead,
which delayed whole subtrees. The script now edits the database itself.

After the tree stage's repair: setup -134.9 ps (TNS -13.0 ns, 487
endpoints), hold -218.4 ps, both with placement parasitics. On top-8's
tree the same balance took TNS from -41.4 to -9.6 ns in a trial. Hold is
not closed by it: the balance is judged at SS, and the padded branches
are cell delay, which halves at FF, while the gated branches include long
wires, which do not. A trial at FF after balancing had 2,838 register
inputs under 0 ps (1,449 scan inputs, 1,370 data inputs). Hold repair on
that trial inserted 3,157 buffers in 9 minutes with the worst endpoint
unchanged (-114.6 ps at ``lane_stall[9]/SI``) and was stopped. The top's
stages leave hold unrepaired; it is open.

Global route
------------

M6 and M7 now keep all their tracks (``TOP_ROUTE_ADJUSTMENTS``). Three-round
trials of the stock router on top-9's tree:

.. list-table::
   :header-rows: 1

   * - trial
     - M6 overflow
     - total overflow
   * - top-8, M6 and M7 at 0.20
     - 36,439
     - 39,850
   * - top-8, M6 and M7 at 0
     - 13,809
     - 14,622
   * - top-9, M6 and M7 at 0
     - 8,246
     - 8,767
   * - top-10 (M8 straps 0.4 um)
     - 10,145
     - 10,685

The overflow lies along the channel between rows 0 and 1 from the hub's
east edge over column 3 (x = 420 to 560 um, y = 130 to 210 um). Of the
nets that run on M6 across x = 500 um between y = 100 and 240 um, 511 of
554 are the buffered hub-to-lane buses and 20 are hit buses. The router
gives M6 8.04 million units of resource against 11.87 million for M7 of
the same pitch.

Each M5-to-M8 via stack of the grid carried M6 and M7 pads as tall as the
M8 strap (1.6 um), at every M5 strap, so top-10 narrowed the M8 straps to
0.4 um. The router's M6 resource did not move (8,041,419 to 8,028,032
units), so the grid is not what limits M6 in the router's model; the
narrower straps stay, since the smaller pads leave the detailed router
more of M6.

The stock router with 50 congestion rounds did not finish on top-9 in
80 minutes and was stopped. CUGR (``global_route -use_cugr``) routed the
same tree in 1.5 minutes with 9,031 units of overflow (4,494 nets), and
top-10 in 3.5 minutes with 9,455. The top's global-route stage now uses
CUGR and leaves the overflow to the detailed router. In the same session
the router's parasitic estimate reported -1,808.8 ps setup and slews up to
2.2 ns on the shell port's load registers, and a later session on the
saved database reported missing routes to pins (EST-0026), so the slack at
this stage is not read as a figure.

Detailed route
--------------

Top-10's detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for g_lane\[3\].u_lane/scan_out[0] (rtu_lane).

The six lanes named (0, 1, 2, 3, 10 and 11) stood at x = 8.046, 294.570
and 724.410 um, half an M3 pitch off the M3 tracks, while the lanes at
151.308 and 581.148 um stood on them. Lanes 6 and 7 (437.886 um) stood off
the tracks as well and are not named in the log. The floorplan now places each lane
with ``place_macro``, which moved every lane 0.018 um east onto the tracks
of M3 and M5 (top-11).

Top-11's global route (CUGR) left 8,960 units of overflow on 4,341 nets.
Its detailed route, bounded to two passes, took 3,165 s on 12 threads
(peak about 10 GB) and left 1,899 violations::

    [INFO DRT-0199]   Number of violations = 14540.
    [INFO DRT-0199]   Number of violations = 1899.

    705 Metal Spacing, 513 Lef58EolKeepOut, 223 Lef58CutSpacingTable,
    189 Short, 162 Recheck, 106 Lef58SpacingEndOfLine, 1 Cut Short
    by layer: M6 630, M4 344, M2 303, M3 268, M5 99, V4 84, V3 71, V6 46

1,090 of them lie between y = 150 and 200 um, along the channel between
rows 0 and 1, and 418 between y = 300 and 350 um, along row 1's north
edge. The pass count fell by a factor of 7.7 in the second pass, so more
passes are the next step once the overflow is down.

The ECO stage's extraction of the routed top read setup -1,721.0 ps (TNS
-790 ns) before its threshold swaps and -1,640.8 ps after them (3,205 cells
to SLVT, 186 kept in LVT for hold); hold -150.9 ps. The worst paths are the
broadcast to the far lanes of the east arm, whose buffered wires have
single segments of 460 to 650 ps at slews of 1.4 to 2.0 ns::

    1242.3  place31645/Y (BUFx6f)      87.4 fF
    1813.2  place31644/A (BUFx5)       slew 1717.5  wire 571.0
    2631.7  place31642/A (BUFx3)       slew 1394.8  wire 462.8
    3500.7  g_lane[10].u_lane/bcast_shear[41]   slew 1976.3  wire 653.8
    slack -1640.5 ps

At about 0.17 fF/um, 87 to 117 fF is 500 to 700 um of wire, and the slews
need several kilo-ohms, which only the thin layers give over that length:
with M6 full beside the channel, the routes of these nets went long and
low. The same slews (up to 2.2 ns on the shell port's load registers) were
in the global route stage's estimate, so the figure there was the route's,
not an artifact. The placement and tree stages had -54.5 and -146.2 ps
with wires estimated straight; the congestion along the channel is what
costs the timing, and it is the next thing to fix (the buses' repeaters
out of the channel, the east arm's buses spread over the lanes' M6, or
the pins of row 1 on its far edge).

Own checks on the routed top-11
-------------------------------

``scripts/check_targets.tcl`` passes: SLVT 18.9% of the top's own cells
(7,883 of 41,813) and 14.9% of the whole block with the 12 lanes (198,419
of 1,330,409). ``scripts/check_outline.tcl`` fails its tiles item, which
passed on top-6: ``place_macro`` moved every lane 0.018 um east, which is
off the 0.054 um site grid, and brought lanes 0 and 1 to 3.996 um from the
notch, where the plan keeps 4 um::

    FAIL tiles
      g_lane[0].u_lane is within 4.0 um of the notch
      g_lane[2].u_lane at (8.064, 173.610) is off the site and row grid

The floorplan has to put the lanes on a grid that the sites and the M3 and
M5 tracks share (0.432 um) and keep the notch gap; that is open.

The top's scan flush (``scripts/scan_flush.py`` on top-11's
``6_final.odb``, the lane's traced chains as segments) first stopped on
three unstitched flops, the second stages of the reset synchronizers
(``u_reset_sync``, ``u_apb.u_compute_sync``, ``u_apb.u_preset_sync``),
which have an asynchronous clear and so no scan twin. They are now in the
check's exemption list beside the other synchronizer stages
(``flow/checks.mk``), and the flush passes::

    sequential cells 7699, scan flops 7689, on chains 7689, exempt 10, unstitched 0
    flush scan_in[0] -> scan_out[0]: 513 bits checked, 0 mismatches, pass   (12 lane segments)
    flush scan_in[4] -> scan_out[4]: 14363 bits checked, 0 mismatches, pass (7,630 hub flops)
    flush scan_in[5] -> scan_out[5]: 21934 bits checked, 0 mismatches, pass (59 pclk flops)
    PASS scan flush of rtu_top

Top sign-off (partial)
----------------------

``signoff run signoff/rtu_top.toml -j 12 --out build/signoff_top --only
lock,design,size,structure,placement,crossings,grid,lvs,electrical,parasitics,slack,corners,exceptions,constrained,clocks,sdc,routing,power,ir,equiv,rtl,levels``
on top-11 (lane-10's views for the lanes) was still running when this
record was written. What it had printed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed       (cells inside rtu_lane are not counted)
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed       (compared only with scan_en = 0)
    FAIL  rtl          5 of 6 items passed
            fail registers: 35 of 7848 registers' next states differ from the RTL:
            u_apb.ctrl_sel[0], u_apb.ctrl_sel[1], u_apb.ctrl_sel[2], u_ctrl_regs.ctrl_rdata[0], ...
            note: 4 registers of the final netlist have no partner: u_apb.ctrl_sel[3] ... [6]
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed

The synthesized netlist already has ``u_apb.ctrl_sel[0]`` to ``[6]``
against the RTL's three bits, so synthesis re-encoded the register, one
flop for each of its seven values; the synthesis log does not name the pass.
The miss stands in ``signoff/pending``. Bench, coverage, mutants, gate-level
simulation and DRC were left out of this run for time; with the routing
violations above, routing and DRC would fail.
