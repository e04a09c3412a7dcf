Lane-19: lane-18 with far clock sinks moved and the last swaps
==============================================================

Lane-19 is lane-18 (``runs/lane_route_18.rst``) from the threshold swaps
on: its synthesis, floorplan, placement, clock tree, global and detailed
routes and ECO swaps are lane-18's, since their keys did not change. The
routed ECO (``flow/top/eco_route.tcl``) and the final stage are those of
commit 4201a78, run with ``make lane THREADS=7`` for the routed ECO and
``THREADS=4`` for the final stage, in a second build folder beside the
top's runs.

Routed ECO
----------

The plan is lane-18's (4 setup size-ups, 6 slew size-ups, 5 clock drivers
two masters up, the two launch-clock moves of ``origin[87]`` and
``origin[55]``, 5 hold cells) and, new, the far-sink step: a register whose
clock pin is over 50 ps at SS, more than 30 um and more than twice the
mean of the net's other sinks from its leaf buffer, moves to the nearest
leaf of the same clock gate that stands at most half as far and arrives
within 10 ps at SS and FF, where the slacks take the difference::

    [INFO FLW-0064] clock of u_ctrl.context_tmax\[2\]\[18\]$_DFFE_PP_ moves from clknet_4_9__leaf__107479_ (85.8 um from its buffer, others 29.0 um) to clknet_4_14__leaf__107479_ (10.1 um), -5.0 ps at SS, -1.4 ps at FF
    [INFO FLW-0064] clock of u_ctrl.context_tmin\[2\]\[12\]$_DFFE_PP_ moves from clknet_4_11__leaf__107479_ (106.7 um from its buffer, others 33.2 um) to clknet_4_12__leaf__107479_ (9.4 um), -6.2 ps at SS, -1.8 ps at FF

and four more of ``u_ctrl.context_tmin`` (85.0 to 86.6 um, moved to leaves
9.5 to 10.8 um away, -2.9 to -5.8 ps at SS). The whole lane was routed
again (``ECO_REROUTE all``): 7,938 s on 7 threads, detailed routing
1 h 54 min with a peak of 30.6 GB; violations after each pass 21,294,
2,400, 1,549, 102, 18, 8, 1, 1, 0.

Last swaps
----------

On the new routes the flow read -0.1 ps of setup (one endpoint,
``origin[58]`` into ``u_transform.g_unit[0].difference[1][7]``) and
-0.7 ps of hold (``u_ctrl.context_tmax[2][18]`` into
``u_ctrl.context_tmin[3][11]``). A first sign-off of the final database
without the new step (``--only parasitics,corners,slack,clocks``) read
setup -0.07 ps on that endpoint, hold passing at every corner, and clocks
passing every item but the pending row of lane-18's clock pin slew, which
it asked to remove.

The final stage now runs ``flow/route/last_swaps.tcl`` first (commit
4201a78): on the extracted parasitics, the cells of each path within 5 ps
of setup go to SLVT, round after round, and a swap that brings a path
within the hold margin at FF is undone. It swapped 265 cells, none undone
(233 s); the final stage (269 s) read +5.1 ps of setup and -0.7 ps of hold
on the flow's timing, 14,184 um2 of cells (56% of the core).

Sign-off
--------

``signoff run signoff/rtu_lane.toml -j 6 --record`` on lane-19's final
database (3,933 s beside the top's sign-off; held with SIGSTOP for about
13 minutes while the top's LVS filled memory and swap)::

    SIGNOFF OPEN rtu_lane (not signed off): 25 passed; open: size

Setup +5.1 ps at SS and hold +0.1 ps at FF (+11.1 ps at SS, +5.4 ps at TT)
in both modes; clocks passes every item: clock pin slew at most 53.3 ps
at TT (60 ps), clock skew 111.3 ps at SS, port skew 29.8 ps, latency
326.1 ps at SS. IR drop 0.236% (1.65 mV) against 0.5%, power 31.37 mW at
TT, utilization 56.2% (14,100.2 of 25,227.8 um2 in the check's count),
wire 433,721 um, 1,069,958 vias, DRC, LVS, routing, gatesim (24 of 24),
equiv, rtl, coverage (99.3% of lines, 99.4% of branches) and mutants
(93.3% and 95.0%; survivors 5, 8 and 91) passed. Open: size, 108,180
cells against 81,000, as lane-18.

The lane's clock skew alone stays 111 ps at SS, as on lane-18
(``u_face.h[11][5]`` one buffer above its gate's leaves).
