Top trials on lane-14's tree views, and top-21
============================================

Runs of 2026-12-22 on a new machine with an empty build folder. Times are
wall-clock on this machine's 15 cores.

Lane-14
-------

``make lane THREADS=10`` at commit df79f47 (the lane's flow as for lane-12):
the tree -2.1 ps (TNS -22.4 ps), global route -61.5 ps, detailed route to
0 violations in 2,301 s, ECO and final +5.0 ps setup and +2.8 ps hold by the
flow's own timing, the same figures as lane-12 at every stage. Its views
are the ones top-21 is built on.

Trials on the lane's tree-stage views
-------------------------------------

Timing views written from lane-14's ``4_cts.odb`` without parasitics (the
lane's view script with ``LANE_VIEW_DB`` and an empty ``LANE_VIEW_SPEF``), and
the top built on them in scratch folders from the same grid database
(commit df79f47's ``flow/top/pdn.tcl``). Each change below was judged on
these trials before it went into the flow (commit 8c3f07c).

Scan flops resizable
~~~~~~~~~~~~~~~~~~~~

Placement with ``SDF*`` barred from the resizer (the flow of df79f47, trial
A) and with only ``SDFL*`` barred, so that SDFHx1 to x4 may be chosen
(trial B), 3 threads each:

- A: -61.6 ps, TNS -0.123 ns, 7,684 SDFHx1.
- B: -27.8 ps, TNS -0.101 ns; 54 flops to SDFHx2, 4 to x3 and 2 to x4. The
  worst path is then ``cand_ready`` into ``lane_stall[0]`` (-27.4 ps); the
  load bus into the lanes no longer leads.

The stall copies' clock
~~~~~~~~~~~~~~~~~~~~~~~

On trial B's tree (5 threads: -119.7 ps, TNS -14.0 ns, hold -229.9 ps) the
12 copies ``lane_stall[i]`` stood beside their lanes' stall pins and were
clocked from 1,044.5 ps (lanes 6 and 7) to 1,217.0 ps (lanes 10 and 11) at
SS, where the hub's leaves lay at about 940 ps: the path to
``lane_stall[3]`` ran from the hub's tree over three wire buffers, one of
126.8 ps, and a leaf buffer of 109.2 ps. Top-19's sign-off had found
``lane_stall[3]`` the worst of the port registers' clock skew.

Trial C hangs each copy on its own lane's clock net through a BUFx4 of its
own, before the balance. The copies then arrived at 500 to 580 ps before
the balance and within the 900 to 1,000 ps of the others after it; the
tree read -92.8 ps (TNS -3.68 ns), hold -168.4 ps, with ``cand_ready`` into
the copies among the worst paths (-63 to -67 ps), since their late clock no
longer hides that input's path.

Clock-pin slew
~~~~~~~~~~~~~~

On trial C's tree 144 of 7,706 clock pins were over 60 ps at SS: the lanes'
clock pins at 129 to 170 ps, each pair on one balance BUFx4, and leaves of
up to 14 registers on a balance BUFx4. Trial D makes the first balance
buffer of a leaf (the one that drives its sinks) as strong as the leaf's
driver where that is a larger buffer: 35 pins over 60 ps at SS, the lanes'
at most 115.8 ps and the registers' 84.7 ps. Its tree read -125.9 ps
(TNS -14.5 ns), for the reason in the next part.

Setup repair moves the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On trial D's tree 1,632 registers, most behind clock gates, were clocked
before 900 ps, where the balance had left every leaf within 20 ps of its
target of 939.7 ps. The tree stage was repeated in one session on D's
placement with the leaves' arrivals (the balance's own measure) after each
step:

.. list-table::
   :header-rows: 1

   * - after
     - sinks by arrival at SS (ps: count)
   * - the balance
     - 900: 50, 920: 3,380, 940: 2,303, 960: 1,766, 980: 130, 1000: 16
   * - detailed placement, SDC read again, repair_design
     - 860: 6, 880: 25, 900: 93, 920: 2,696, 940: 2,543, 960: 2,075, ...
   * - repair_timing (508 threshold swaps, 22 up-sizes, 6 buffers removed)
     - 820: 1,161, 840: 471, 860: 25, 880: 177, 900: 1,789, ...
   * - the same, with the tree's 1,867 buffers and inverters held
     - 860: 6, 880: 25, 900: 93, 920: 2,696, 940: 2,529, 960: 2,089, ...

So the resizer's setup repair changed the tree's own buffers. Which of its
moves did it was not listed. The flow now holds (``dont_touch``) every buffer
and inverter that drives a clock net before repair in the tree and
global-route stages. A first try that held the clock gates too stopped
repair_design with RSZ-3006, since no buffer can then go before a held
gate's enable pin. The clock gates are left free, and ``ICG*`` stays barred
from resizing.

Not kept: a common trunk
~~~~~~~~~~~~~~~~~~~~~~~~

The hub's registers are clocked about 930 ps after the clock port at SS,
on branches that part at the port. A probe put 14 BUFx12 in series between
the port and the tree on trial D's database, so that the 5% derates of that
stretch would cancel on every path. Setup went from -136.0 to -129.1 ps and
hold from -285.3 to -278.5 ps. The probe gave 6.9 ps for 14 buffers and
300 ps more latency, and the change was not made.

Top-21
------

``make top-global-route THREADS=10`` and on, at commit 8c3f07c, on lane-14's
routed views.

- Placement -107.9 ps, TNS -0.255 ns, 372 s: the worst path is
  ``u_shell_loader.load_data[90]`` into the bad-shell event register
  ``u_ctrl_regs.counted[6]``, over three long wires (about 90, 97 and 200 ps),
  then ``cand_ready`` into ``lane_stall[0]`` and ``[1]`` (-73.9 ps); the load
  bus into the lanes' pins meets (+1.8 ps into ``load_data[90]`` of lanes 10
  and 11).
- The tree, 197 s: setup -71.2 ps (TNS -6.46 ns), hold -115.7 ps (top-19:
  -88.4 ps, -4.73 ns and -182.7 ps). The worst are ``cand_ready`` into the
  stall copies of lanes 10 and 11 (-71.2 ps) and into those of lanes 0 and
  1, ``ray_valid`` into ``u_ray_intake.ray_ready`` (-53.1 ps), then the load
  bus and the broadcast into lanes 10 and 11 (-46.6 ps).
- Global route, 675 s: no overflow (4.6% of the resource used); the
  balance on the routes needed 59 buffers (target 998.1 ps at SS, sinks
  from 960 to 1,040 ps after it; top-19 needed several hundred), and 59
  tree cells were held before the slew repair.
- Hold stage, 1,132 s: 13,317 chain cells at 9,949 inputs, 161 inputs
  refused (top-19: 13,707, 9,520 and 378). On the global routes setup
  -145.8 ps (TNS -22.98 ns) and hold -30.7 ps (top-19: -279.7 ps,
  -21.99 ns and -15.6 ps). The worst setup paths are the load bus,
  ``u_shell_loader.load_data[254]`` into lanes 10 and 11, whose SDFHx1
  drives 26.4 fF at a 252 ps slew into an INVx4 and then seven BUFx3 and
  BUFx5 of 60 to 80 ps each; then ``ray_valid`` into
  ``u_ray_intake.ray_ready`` (-124.1 ps). The worst hold paths run from
  ``u_ray_store`` into the broadcast registers ``u_bcast.bcast_*``.
- Detailed route, 1,464 s on 12 threads: violations by pass 12,486, 1,499,
  940, 61, 33, 33, 2, 2 and 0. No marker is left at the notch, where
  top-19 kept 2.
- ECO, 96 s: on the extracted routes setup -244.8 ps (TNS -14.78 ns) before
  the swaps; 1,818 cells to SLVT for setup and 23 kept for hold, then 19
  slew drivers to SLVT: setup -72.3 ps (TNS -0.377 ns) and hold -21.2 ps
  by the flow's own timing (top-19: -146.9 ps and -34.1 ps).
- Final, 180 s, then the GDS and the three timing views. The final report
  reads the same slack. The worst setup paths: ``load_data[254]`` into
  lanes 10 and 11 (-72.3 ps), ``load_data[249]`` (-47.3 ps), ``ray_valid``
  into ``u_ray_intake.head_rays`` (-17.4 ps), ``cand_ready`` into
  ``u_issue.next_key[13]`` (-12.1 ps), the broadcast into lanes 10 and 11
  (-11.3 ps). Hold: ``u_ray_store`` into ``u_bcast`` (-21.2 ps). The slew
  report (320 ps at SS) lists the load-bus registers' outputs and their
  first loads at 340 to 389 ps: these SDFHx1 were not resized at
  placement, where their estimated load was light.

A global-route trial with setup repair (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of top-21's tree database, the global-route stage with
``repair_timing -setup -repair_tns 0`` after its slew repair (3 threads):
-127.2 ps (TNS -18.94 ns) on the routes before the repair, -100.5 ps
(-11.95 ns) after it, with 699 threshold swaps, 6 up-sizes and 3 buffers.
The ECO makes the same kind of swaps after routing, so the trial was not
carried on through the hold stage, and the flow was not changed.

Sign-off of top-21
------------------

``signoff run signoff/rtu_top.toml --only ...`` in runs side by side, each
with its own ``--out`` under ``build/so21``, on top-21's GDS and final
database, with the 40 GB swap file on the machine. Seven runs started
together filled the memory and swap: the kernel killed one timing session
(``openroad exited with -9`` in the shift mode at SS), and the clocks and
routing runs were stopped by hand; those three were started again once the
others had finished.

- ``lock,design,size,structure,equiv,rtl,placement,macros,grid,crossings,
  antenna,frozen,levels,rebuilt,goals,faults -j 2`` (1,976 s): PASS lock,
  design, size (32,162 synthesized cells), structure (7 of 7), equiv (6 of
  6), rtl (7 of 7), crossings (9 of 9), placement (4 of 4), grid (7 of 7),
  macros (7 of 7); levels OPEN (the lane's own run is open on its size);
  goals ERROR in this run, since it measured no bench figures. ``bench,
  goals -j 2`` (71 s) then passed goals, 4 of 4.
- ``bench,coverage,mutants -j 2`` (1,297 s): PASS bench (16 of 16),
  coverage (lines 99.7%, branches 99.4%), mutants (93.3%, control 100%).
- ``gatesim,power,ir -j 2`` (3,851 s): PASS gatesim (24 of 24) and power
  (341.75 mW at TT on the workload; each lane at its own 27.07 mW). IR
  OPEN: VDD 5.03% (35.2 mV) at lane 11's supply node (791.6, 87.2 um) and
  VSS 4.95% (34.6 mV) at lane 0's (360.7, 581.3 um), against 2.5%. From
  the VDD voltage report: the lowest nodes are the lanes' supply terminals
  (0.6648 V for lane 11, 0.6658 V for lane 8), and the lowest node of the
  top's own cells is 0.6830 V at (862.2, 92.1 um), the east edge (2.4%).
  Top-19's VDD figure (15.08% on the channel's rail) is gone with the
  grid of commit 3c7d538; the VSS figure is the same as top-19's.
- ``lvs -j 1`` (2,306 s): PASS, 7 of 7.
- ``parasitics,corners,slack,electrical,sdc,constrained,exceptions -j 2``
  (4,652 s, second try): PASS parasitics, corners (11 of 11), sdc (21 of
  21), constrained (19 of 19), exceptions (3 of 3). Slack OPEN: setup
  -72.3 ps at SS (12 of 21,569 endpoints, -0.281 ns in all), the load bus
  from ``u_shell_loader.load_data[254]`` into lane 10; hold -21.5 ps at FF
  (28 endpoints), -18.1 ps at TT (20), -16.0 ps at SS (18), the same in
  both modes, from ``u_ray_store`` into ``u_bcast``. Electrical FAILS on
  slew: 44 pins over 320 ps at SS (worst ``_32187_/A`` 388.5 ps, the
  inverter after ``load_data[254]``), 20 at TT and 25 at FF (worst
  ``_53428_/A1``, 344 and 369 ps); no pin is over its capacitance limit, so
  the check asked for that pending row to go.
- ``routing -j 2`` (2,992 s, second try): all rule and connection items
  pass; the check asked for the pending row of top-19's M6 violation to
  go. Wire length 1,154,600 um.
- ``clocks -j 1`` (4,660 s, second try): 12 of 16 items pass. Port skew
  passes at SS, and misses at TT (58.96 ps against 53.3 ps, 2 of 1,099
  port registers, ``lane_stall[11]`` at 0.727 ns against a mean of
  0.668 ns) and at FF (57.74 ps, 3 registers), in the functional mode.
  Clock-pin slew 168.7 ps at TT (``u_issue.exit_held[1][180]``, 53 of
  7,694 pins over 60 ps). Latency 0.889 ns at SS, skew 0.155 ns.
- ``drc -j 13`` (5,003 s), started after all the others: PASS, 3 of 3
  items. The deck ran on 1,166 of the die's 5,829 windows (the check's
  draw), and 304,505 markers in 19 rules that stock blocks break too were
  not judged, as its notes say. The check asked for the ``tool:`` row to
  go, and it was removed.

Own checks and flat timing on top-21
------------------------------------

- ``make check-outline check-targets-lane check-targets-top
  check-scan-top`` with ``-o`` on both final databases: outline PASS
  (aspect, notch, tiles, pins, layers); lane utilization 60.0%; SLVT 10.4%
  of the top's own cells (5,981 of 57,597), 14.6% of the block (196,517 of
  1,346,193), 14.8% in the lane: PASS; scan flush PASS on all six chains
  (four of 21,480 stages through the lanes' 48 segments, 7,630 and 54 hub
  flops; 7,684 scan flops on chains, 10 exempt).
- ``make flat-timing FLAT_DIR=build/flat_timing21`` with the top's
  netlist and SPEFs from ``build/so21/timing`` and lane-14's from its
  sign-off. The two corners first ran side by side and filled the
  memory, so the fast corner was stopped and run again alone (SS 978 s).
  Setup -68.3 ps at SS (the broadcast into lane 10's ``origin[48]``), hold
  -67.5 ps at SS and -44.6 ps at FF into ``u_sort.record_exit``. Hub into
  lanes: the stall path +292.7 ps setup and +83.3 ps hold at FF, the
  broadcast -68.3 ps into lanes 10 and 11 (-52.4 into lane 8), the load
  bus -27.3 ps into lanes 2 and 3 and -24.2 into lane 10. The
  compute-domain skew across the hierarchy is 212.0 ps at SS and 154.2 ps
  at FF (top-19: 285.1 and 171.9 ps).
