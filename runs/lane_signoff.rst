Lane sign-off
=============

``signoff run signoff/rtu_lane.toml`` judged the routed lane of run lane-7
twice. Both runs read the same RTL (commit 10ef300 for the second) and the
same routing. The first read the database that the ECO stage had saved after
extraction; the second read the one that the final stage now builds from the
detailed route's database with the ECO's swaps applied.

First run
---------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed
   * - lock, design, structure, placement, equiv, crossings, bench, grid,
       parasitics, corners, coverage, exceptions, constrained, clocks, sdc,
       power, ir, mutants
     - pass
     -
   * - size
     - open
     - 95,640 cells against 81,000, listed in ``signoff/pending``
   * - slack
     - fail
     - setup at SS -7.4 ps (8 of 14,369 endpoints, 34 ps in all); hold at FF
       -1.1 ps on one path, in both modes
   * - electrical
     - fail
     - ``scan_out[1..3]`` driven by a flop with no buffer
   * - routing
     - fail
     - 20,593 M2 minimum-area and 6,543 corner-spacing markers, "no wire has
       a patch"
   * - lvs, drc
     - fail
     - nine M2 shapes of the database missing from the GDS; M2 and M3 corner
       spacing, V1 enclosure by M2
   * - gatesim
     - fail
     - ``a_head_key`` in ``rtu_issue`` fired at the first clock edge from a
       random start
   * - rtl
     - fail
     - 166 registers' next states differ from the RTL, 175 registers of the
       RTL have no partner (``u_face.af``, ``u_face.f0[5]``, the square
       root's stage registers)
   * - record
     - error
     - no ``runs/signoff.csv`` yet

The figures of the first run::

    synth_cells=99414 die_area_um2=21102 core_area_um2=20788 cell_area_um2=12445
    wire_length_um=3.8598e+05 power_mw=27.117 period_ns=1.0667
    setup_slack_ns=-0.007393 hold_slack_ns=-0.00114 timed_endpoints=28824

Causes and fixes
----------------

- Routing, LVS and most of DRC: ``extract_parasitics`` drops the router's
  patches from the loaded database, and the ECO stage saved the database
  after extracting. The ECO now writes its swaps as a script, and the final
  stage applies them to the detailed route's database, which keeps its
  patches.
- Electrical: the chain stitch replaced the port buffers that placement had
  put on ``scan_out``. The stitch now ends every chain in a buffer at its
  port. The routed lane predates that fix, so the miss stays until the lane
  is built again.
- Gate-level simulation: the head-key assertions waited for the
  synchronized reset, which arrives a few edges after ``rst_n``. They now
  wait for ``port_rst`` (``doc/plan.rst``, RTL freeze).
- Slack: the threshold swap left 8 endpoints of the binary32 subtract and
  one short path that it sped up. Not repaired.
- RTL comparison: not diagnosed. The named registers look like ones that
  synthesis merged or renamed, and the final netlist is proved equal to the
  synthesized one (equiv passed), but a real difference is not ruled out.

Second run
----------

The second run read the database rebuilt from the detailed route with the
ECO's swaps, on the RTL with the assertion fix, and wrote
``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - routing
     - fail, 27,000 markers, no patches
     - pass
   * - lvs
     - fail, nine M2 shapes missing from the GDS
     - pass
   * - drc
     - fail
     - pass
   * - gatesim
     - fail, assertion before reset
     - pass, 24 of 24
   * - slack
     - fail
     - fail, the same figures
   * - electrical
     - fail
     - fail, the same three ports
   * - rtl
     - fail
     - fail, the same registers
   * - size
     - open
     - open

Every other check passed in both runs. The misses that remain stand in
``signoff/pending``.

RTL comparison
--------------

We ran the ``rtl`` check alone (``--only rtl``) on the synthesized netlist of
the lane, with the same configuration pointed at it. It failed with the same
items as the routed lane (166 registers differ, 175 without a partner, 6
undecided), so layout is not the cause.

The frontend turns the face solver's unpacked arrays into memories (30 in
the lane), and the memory step inside ``synth`` packs neighbouring words into
wide rows. Each flop was then named after its row, not its element::

    netlist u_face.f0[2][19..37]   is RTL u_face.f0[5]   (D from cross_value[0])
    netlist u_face.f0[5][0..18]    is RTL u_face.f0[10]
    netlist u_face.h[0][0..113]    is RTL u_face.h[7..12]

The check pairs registers by name, so ``f0[5]`` and ``f0[6]`` were paired with
the wrong RTL words (38 differing bits), ``f0[7..13]`` and ``h[7..12]`` had no
partner, and every register whose next state reads one of those was left
unmatched (128, among them ``u_face.af`` and the square root's first stages).

Synthesis now maps memories word by word (``memory -nowiden``) before
``synth``. On a variant synthesis of the same RTL the check passed its
registers item (7,174 of 7,180 proved, 6 resting on 64 random runs of 20,000
cycles with no difference), at 99,358 cells against 99,414. The routed lane
must be rebuilt from this synthesis before the row in ``signoff/pending``
goes.

Third run (lane-8)
------------------

Lane-8 is the lane-7 netlist through the current flow: the stitch ends each
chain in a buffer at its output port, and the threshold-swap ECO undoes any
swap that brings a path within 5 ps of hold at FF (23 cells kept in LVT). It
routed in 5,551 s on 10 threads to 0 violations (19,156, 2,095, 1,527, 91, 4,
4, 0), and the ECO took setup from -86.1 to -14.0 ps with 2,526 cells in
SLVT. ``signoff run signoff/rtu_lane.toml --record`` judged it at commit
8cfbd6f (the lane's RTL is unchanged since lane-7).

.. list-table::
   :header-rows: 1

   * - check
     - second run (lane-7)
     - third run (lane-8)
   * - electrical
     - fail, three chain outputs without a buffer
     - pass (the pending row is now stale)
   * - slack, hold
     - -1.1 ps at FF
     - pass, +3.6 ps at FF
   * - slack, setup
     - -7.4 ps on 8 endpoints
     - -14.0 ps on 13 endpoints (91 ps in all)
   * - parasitics
     - pass
     - fail, 8 nets at the chain buffers
   * - power, ir
     - pass, 27.1 mW, 0.19%
     - error, no figure
   * - rtl
     - fail
     - fail, the same registers (diagnosed above)

Routing, LVS, DRC, gate-level simulation (24 of 24), equivalence,
crossings, clocks (latency 321 ps, skew 66.6 ps at SS), placement, grid,
structure, bench, coverage and mutants passed, 19 checks in all.

The new failures have one cause. The stitch named each chain's output buffer
after its port (``scan_out[3]_scan_buffer``). The SPEF escapes the brackets,
and the sign-off's readers then did not find the instance::

    error run: the parasitics do not fit the layout
      (instance scan_out\[3\]_scan_buffer:A not found)

So the four nets on each side of the buffers had no parasitics, and power and
IR drop stopped. The stitch now names the buffers ``scan_out_3_buffer``,
which takes a new lane build. Setup is 6.6 ps worse than lane-7 because the
swaps kept for hold sit on the subtract's paths. We also ran our own checks
on lane-8: utilization 60.2% and SLVT 14.5% (``scripts/check_targets.tcl``),
and the scan flush (four chains of 1,790 flops, all 7,160 flops on chains, a
513-bit pattern through each with no mismatch).

With the pending rows as now committed, a run of the parasitics, power and
IR checks alone (``--only parasitics,power,ir``) read all three as OPEN, and
the third run's electrical and hold items pass without their old rows. A
whole run on lane-8 would therefore end SIGNOFF OPEN (setup, parasitics,
power, IR, RTL comparison and size listed); it was not run again.

Fourth run (lane-10)
--------------------

Lane-10 is ``make lane`` with the committed flow: lane-9's netlist
(memories mapped word by word, 99,358 cells) in the tile fixed at RTL
freeze, chain buffers named without brackets. Detailed routing ended with
0 violations in 5,043 s on 10 threads; the ECO swapped 2,799 cells to SLVT
in eight rounds, undid 9 for hold and left no endpoint within 5 ps.

The first sign-off run failed ``equiv``: 2,491 registers differed from the
synthesized netlist and 574 had no partner. ``build/rtu_lane/1_synth.v``
was lane-8's netlist: the flow copied it only in the synthesis step, and
lane-9's synthesis had been run apart. With the right netlist
``--only equiv,rtl`` passed both. The flow now copies the netlist whenever
the synthesis is newer (``flow/lane.mk``), and ``make lane`` and
``make signoff-lane`` ask for it.

The same run also passed every check that the committed pending rows held
open (parasitics, setup at SS, power, IR and the RTL comparison), and the
tool asked for those rows to be removed; they are. The second full run,
``signoff run signoff/rtu_lane.toml -j 6 --record``::

    SIGNOFF OPEN rtu_lane (not signed off): 25 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=99358 ... power_mw=27.067 period_ns=1.0667 setup_slack_ns=0.005029 hold_slack_ns=8.5e-05 timed_endpoints=28824 ...

Other figures of that run (``build/signoff/rtu_lane/report.json``): clock
latency 322.4 ps, clock skew 53.9 ps, port skew 26.4 ps, static IR drop
0.208% (1.456 mV). DRC passed on 45 of the die's 224 windows (the deck's
draw). Mutant survivors are 8, 90 and 91, as before.

Hold at sign-off is +0.085 ps, where the flow's own figure after the ECO
was +2.8 ps: the block has no margin left for the 4 to 6 ps by which flat
timing can read hold inside a block worse than the block alone. This is a
known weakness.

Own checks on lane-10: utilization 60.0% of the core (12,474 of
20,788 um2, ``scripts/check_targets.tcl``), SLVT 14.8% (15,878 of 107,383
cells), scan flush of 4 x 1,790 flops passes (``scripts/scan_flush.py``,
513 bits a chain).
