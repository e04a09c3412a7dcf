Top-19: the timer crash found and avoided, and the top routed on the current RTL
================================================================================

Top-18 and top-18x stopped in the top's global-route stage on an OpenROAD
crash (signal 11, ``ORD-2018 Pin is not ITerm or BTerm or modITerm``, in
the timer's required-time search) at the first timing query after the
first round of hold chains (``runs/top_route_18.rst``). This record gives
the tries that narrowed the crash down, the flow change that avoids it,
and top-19, the first top built on the RTL of commit bb40ed0. Times are
wall-clock times on this machine's 15 cores.

Narrowing the crash
-------------------

Every try read the database that the global-route stage writes after the
tree's second balance and the slew repair (``5_0_global_route.odb``, with
the lanes as their global-route stand-ins), in a new OpenROAD session, and
ran the hold rounds of ``flow/top/hold_fix.tcl`` or parts of them.

.. list-table::
   :header-rows: 1

   * - try
     - what the session did
     - result
   * - inc, inc12
     - route, estimate on the routes, find the 9,202 hold paths within
       25 ps, query the setup slack of all 12,904 inputs along them
       (7 and 12 threads)
     - no crash
   * - q7, q12
     - as inc, with the round's own choice of inputs (9,198 inputs,
       13,736 cells planned), no chain put in (7 and 12 threads)
     - no crash
   * - r7
     - route, round 1 with its chains, estimate on the routes
       (incremental), then the setup query of the chain trim
     - crash at the first query after the chains: reproduced in 5 minutes
   * - v1
     - as r7, but the chained design estimated on placement after the
       router's incremental mode was closed
     - the same crash
   * - v5
     - route, the router's incremental mode never opened, round 1's chains
       put in, estimate on placement, trim (145 cells given back), then a
       new full global route, its estimate and a setup query
     - the trim ran; the query after the new route crashed
   * - h0, h1
     - no global route in the session: estimate on placement, half of
       round 1's chains each, trim
     - no crash (86 and 95 cells given back)
   * - ib
     - round 1's chains by the resizer's ``insert_buffer`` instead of
       database edits
     - without a legalization first, a floating-point exception in the
       detailed placer (``Opendp::pointOffMacro``, called for each buffer);
       with one, round 1 had not finished after 12 minutes, and was stopped

So in top-18's netlist, a session that timed global routes after the
netlist had been edited crashed, whether the edits were made with the
router's incremental mode open or not, while a session that only timed
the routes, and a session that edited and timed on placement's estimate,
did not. The cause inside OpenROAD was not found. Top-17's netlist passed
the same steps (run top-17r).

The hold stage
--------------

The hold rounds now run in a stage of their own (``flow/top/hold.tcl``,
the rule for ``5_1_global_route.odb`` in ``flow/top.mk``), as a series of
OpenROAD sessions: a *plan* session routes and times the database and
writes the round's plan (the chain cells to add at each input, and the
cells to give back at chained inputs that have fallen short of setup), an
*apply* session makes those edits and legalizes without any timing, and a
*report* session routes, times and reports the result, swaps the lanes'
stand-ins back and writes the stage's database. Three rounds add chains, a
fourth only gives cells back, and a round with nothing to do ends the
series. The chains and the refused inputs pass from session to session in
a state file. Legalizing after each round is new: the legalization that
had crashed the timer on top-17's trial was in a session that timed after
it, which the apply sessions do not.

The global-route stage (``flow/top/global_route.tcl``) ends after the slew
repair and writes ``5_0_global_route.odb`` with the stand-ins in place
(``flow/top/routes.tcl``).

Top-19
------

``make top-global-route THREADS=12`` (placement to the hold stage), then
``make top THREADS=10``, with the flow of commit e9406cd (RTL bb40ed0,
constraints 0759c56), on lane-12's views.

- Placement (354 s) and the tree (190 s) repeated top-18: -76.09 ps (TNS
  -0.223 ns) with ideal clocks, and -88.4 ps (TNS -4.73 ns) with hold
  -182.7 ps after the tree.
- Global route (673 s): no overflow on any layer (M6 5.2% used, M7 2.2%).
- Hold stage (1,057 s, no crash):

  .. list-table::
     :header-rows: 1

     * - round
       - hold paths within 25 ps
       - cells added
       - cells given back for setup
     * - 1
       - 9,202
       - 13,736 at 9,198 inputs
       - 0
     * - 2
       - 243
       - 283 at 242 inputs
       - 295 at 273 inputs
     * - 3
       - 88
       - 99 at 88 inputs
       - 90 at 90 inputs
     * - 4
       - 0
       - (none planned)
       - 26 at 26 inputs

  The report session read setup -279.7 ps (TNS -21.99 ns) and hold
  -15.6 ps on the global routes, with 13,707 chain cells at 9,520 inputs
  and 378 inputs refused; design area 262,418 um2.

The worst setup paths on the routes run from the shell loader's load-bus
registers (``u_shell_loader.load_data[242..251]``) to the far lanes'
``load_data`` pins (lanes 2, 3, 10 and 11), -279.7 to -158 ps. The
loader's registers are clocked at 949 ps at SS (the hub's tree carries
15 balance buffers, about 360 ps, to meet the lanes' insertion delay), and
on the routes their SDFHx1 output drove 45 fF with a 574 ps slew, against
20 fF and 189 ps on placement's estimate: the slew repair ran on the
first global route, before the chains, and the net came out longer on the
later routes. Then ``load_data[249]`` into the bad-shell event register
``u_ctrl_regs.counted[6]`` (-159.7 ps), as after placement.

Detailed route and ECO
----------------------

- Detailed route (1,536 s on 10 threads): violations by pass 12,125,
  1,612, 963, 84, 55, 55 and then 2 for the last nine passes: two M6
  spacing markers at the same place, ``shell_data[37]`` against the
  notch's obstruction at the inner corner of the L (434.5, 337.3 um).
  Top-17 had none; top-16 had 4 at the notch.
- ECO (93 s): on the extracted routes, before the swaps, setup -319.4 ps
  (TNS -42.53 ns). 1,973 cells went to SLVT for setup and 35 were kept for
  hold, then 59 slew drivers went to SLVT: setup -146.9 ps (TNS
  -5.70 ns), hold -34.1 ps.
- Final (182 s), GDS and the three timing views written, each corner in a
  session of its own.

After the swaps the worst paths are the load bus again:
``u_shell_loader.load_data[249]`` (an SDFHx1, swapped to SLVT) drives
44.8 fF at a 493 ps slew, and the path runs through an inverter and five
repair buffers to ``load_data[249]`` of lane 3 (-146.9 ps at SS). The
register is clocked at 917 ps, the lane's pin at 484 ps. 149 pins stay
over the 320 ps slew limit at SS, all on the load-bus registers' outputs
and their loads, among them hold-chain cells that delay other paths from
the same registers.

A placed ECO (top-19e, not kept)
--------------------------------

A stage after the ECO was tried in a build folder of its own: the ECO
planned the registers that start a path still failing setup (42, all of
the loader's) for the x4 flop, and 187 hold cells at 186 inputs within
5 ps of hold; a session with no timing query made the edits with every
other cell locked, legalized, destroyed the wires of the 475 nets
touched and routed them again (2,283 s on 4 threads; the router's
violations fell from 2,773 to the same 2 markers in four passes). The
final stage read setup -150.9 ps (TNS -1.80 ns), hold -25.6 ps and 203
slew pins. Two faults showed in the report: the final stage applies the
ECO's swap script after the edits, and that script named the same
registers' SDFHx1 threshold twin, so the x4 flops became x1 flops again;
and the larger flops had been legalized away from their inputs, whose
last hold-chain cell then drove 45 fF at an 875 ps slew
(``shell_data[245]`` into ``load_data[245]``, -150.9 ps). The scripts were
not kept. A buffer at each register's output, which needs less room than
a larger flop, is the next thing to try there.

Sign-off of top-19
------------------

``signoff run signoff/rtu_top.toml --only ...`` in runs side by side,
each with its own ``--out`` under ``build/so19``, on top-19's GDS and final
database, with the 40 GB swap file on the machine:

- Logic and layout (``size,structure,equiv,rtl,placement,macros,grid,
  crossings,antenna -j 3``, 1,428 s): PASS size (2 of 2), equiv (6 of 6),
  structure (7 of 7), rtl (7 of 7; 38 of 29,364 compare points rest on
  20,000 random cycles), placement (4 of 4), crossings (9 of 9), grid
  (7 of 7) and macros (7 of 7); antenna N/A. Figures: 32,162 synthesized
  cells, 8,301 um2 of the top's own cells.
- Gate-level simulation, power and IR (``gatesim,power,ir -j 3``,
  3,575 s): PASS gatesim (24 of 24) and power (4 of 4; 341.56 mW at TT on
  the workload, each lane counted at its own run's 27.07 mW). IR FAILS:
  VDD 15.084% (106 mV at ``delaybuf_48_clk``, 490.8, 173.6 um) and VSS
  4.949% (34.6 mV at lane 0) against 2.5%, static, with the 259 VDD and
  240 VSS feed points of ``signoff/rtu_top.sources.toml`` on M9. The VDD
  drop averages 1.8 mV; 1,844 supply pins read below 0.68 V, the worst in
  the 8.9 um channel between lane rows 0 and 1 over lane 7 (y 165.2 to
  174.2 um), which holds 67 of the clock tree's 212 delay buffers, all
  BUFx12. All 943 pins below 0.66 V sit on one rail: the VDD rail at
  y 173.61 um, the top of row ``ROW_638`` (173.34 um, N), which runs the
  whole width along the top of that channel. The lanes of row 1 start at
  174.15 um with a halo of 0.54 um, and pdngen ended the core's M5 straps
  in the channel at 173.093 um for VDD and 173.363 um for VSS (DEF), so
  the VSS straps take vias down to their rail at 173.34 um and the VDD
  straps none to the rail at 173.61 um, which lies on the halo's edge
  and meets the grid only at the channel's ends. A probe of the grid
  stage alone (``flow/top/pdn.tcl`` with the lanes' grid halo at 0.50 um
  in place of 0.54 um, on top-19's ``1_scan_swap.odb``, in a folder of its
  own) left the VDD straps ending at 173.093 um and no via on the rail
  over lane 7, so the halo is not what stops them; what does was not
  found. The lanes of row 1 stand flipped (FS), so their pins, on the
  lane's north edge, face this channel; whether they keep pdngen's vias
  off the rail was not checked. The VSS rail at the
  channel's bottom edge (165.78 um, the halo's edge above row 0) has no
  M5 strap either, but the DEF shows 35 VSS via stacks from M2 to M5 at
  that height, under the VSS strap on M8 there.
- LVS (``--only lvs -j 2``): PASS, 7 of 7, in 1,549 s. A first try, run
  beside all the others and the placed ECO's routing, was killed by the
  kernel when memory and swap ran out (the LVS process held 18 GB
  resident); the second ran beside the timing run only.
- Timing (``parasitics,corners,slack,electrical,sdc,constrained,exceptions
  -j 5``): PASS parasitics (3 of 3) and corners (11 of 11). Slack is OPEN
  (29 of 36 items): setup -146.94 ps at SS in the functional mode, 134 of
  21,569 endpoints and -5.881 ns in all, of which 117 are the load bus from
  ``u_shell_loader.load_data`` into the lanes' ``load_data`` pins and 13
  ``shell_data`` into those registers; the shift mode meets setup. Hold
  -29.76 ps at FF (35 endpoints; 16 of them ``u_sort.up_second`` into
  ``u_sort.work``, 5 into ``u_issue.key_held``, the worst
  ``u_ray_intake.skid_data[12]`` into the scan input of ``lane_stall[3]``),
  -22.47 ps at TT (8) and -18.08 ps at SS (4, ``u_ray_setup.delay_index``
  into ``u_ray_store.ready``), the same in both modes. Electrical FAILS
  (3 of 13): 149 pins over the 320 ps slew limit at SS and 32 at TT (worst
  ``hold_delay_13151/A`` 522.8 ps), and ``load_data[251]``'s register
  output at 47.0 fF against 46.08 fF in every mode and corner.
  The constraint checks pass: sdc (21 of 21), constrained (19 of 19;
  ``presetn`` and ``rst_n`` are timed by set_max_delay alone) and
  exceptions (3 of 3), in 4,692 s for the whole run.

Own checks and flat timing on top-19
------------------------------------

Run with make's ``-o`` on the final databases, so that nothing upstream
was rebuilt (a first ``make check-outline`` without it began to rebuild
the ECO and final stages from a working tree that held the placed ECO,
and was stopped before it had written anything but the ECO's scripts;
top-19's final database, GDS and views were untouched):

- ``make check-outline``: PASS (aspect, notch, tiles, pins, layers).
- ``make check-targets-top``: SLVT 10.6% of the top's own cells (6,227 of
  58,568) and 14.6% of the block (196,763 of 1,347,164), PASS.
- ``make check-scan-top`` (374 s for the top): PASS; six chains, four of
  21,480 stages through the 12 lanes' segments, one of 7,630 and one of 54
  hub flops; 7,684 scan flops on chains and 10 exempt; 21,993 shift
  cycles in Icarus with no mismatch.

``make flat-timing FLAT_DIR=build/flat_timing19`` with the top's netlist
and SPEFs from ``build/so19/timing`` and lane-12's from its sign-off
(916 s at SS and 863 s at FF; the FF session held 18.5 GB):

.. list-table::
   :header-rows: 1

   * - from the hub into the lanes
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - stall
     - +140.8
     - +45.4
     - +9.5
   * - broadcast
     - -67.0 (lane 8; lanes 9 to 11 fail too)
     - +116.0
     - +33.8
   * - load bus
     - -174.2 (lane 3; lanes 2, 4, 5, 8 to 11 fail too)
     - +139.9
     - +61.1

The whole design reads setup -174.2 ps at SS (``load_data[283]`` into lane
3's ``u_buffer.shadow_low_bad``) and hold -129.9 ps at SS and -58.6 ps at
FF, from lane 2's ``u_merge.hit_exit[8]`` (clocked at 669 ps at SS) into
``u_sort.record_exit[46]`` (939 ps). The compute-domain skew across the
hierarchy, over 93,554 registers, is 285.1 ps at SS (675.2 to 960.3 ps)
and 171.9 ps at FF. 8,926 drivers have no parasitics or only part of
their net.

Routing, clocks and DRC
-----------------------

- Routing (``--only routing -j 2``, ``build/so19/routing``, 4,087 s): the
  check now works in tiles, each an OpenROAD session below 5 GB, where on
  top-13 one process had been killed at 41.2 GB. OPEN, 5 of 6 items
  passed: one M6 spacing violation, the wire of ``shell_data[37]`` against
  the notch's obstruction at (434.507, 337.296 um), where the detailed
  router left its 2 markers. Wire length 1,166,500 um. The pending row for
  it is no longer a ``tool:`` row.
- Clocks (``--only clocks -j 2``, ``build/so19/clocks``, 4,317 s), the
  first run of this check to finish at the top: FAIL, 11 of 16 items
  passed. Port skew 0.138 ns at SS against 0.0533 ns (``lane_stall[3]``
  clocked at 0.958 ns against a mean of 0.82 ns; 94 of 1,099 port
  registers over), 0.114 ns at TT (11) and 0.099 ns at FF (5), in the
  functional mode; clock-pin slew up to 184.7 ps at TT against 60 ps
  (``u_issue.exit_held[0][188]``, 128 of 7,694 pins), in both modes.
  Neither was analysed.
- DRC (``--only drc``, ``build/so19/drc``): the check now surveys the
  shapes (about 15 minutes, one process of up to 14 GB), cuts the GDS into
  1,166 windows of about 15 MB each and runs a KLayout process below 1 GB
  on each. A first try at ``-j 6`` had checked 64 windows 10 minutes after
  the cut and was stopped for a second try at ``-j 13``, which had
  checked 335 windows 46 minutes after its start when the machine was
  shut down (the build folder went with it).
