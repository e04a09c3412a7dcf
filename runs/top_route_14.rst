Top on lane-10's views, with design-rule repair on the routes (top-14 to top-16)
=================================================================================

Top-12 and top-13 were placed, clocked and routed on lane-8's timing views
(``TOP_LANE_VIEWS=build/lane8``), while sign-off times the top with the
views of lane-10, the lane as built. This record finds what that cost,
takes the top through the flow again on lane-10's views with a design-rule
repair on the global routes, and gives the sign-off of top-13.

Lane views
----------

Both lanes have the same abstract, but their input pins differ in load.
A timing view's input pin carries the net inside the block up to its first
cell. Over the 544 pins of the slow views (awk over the ``capacitance``
lines of ``rtu_lane_slow.lib``):

.. list-table::
   :header-rows: 1

   * - view
     - mean pin capacitance
     - pins over 10 fF
     - largest
   * - lane-8
     - 5.04 fF
     - 85
     - 18.8 fF (``stall``)
   * - lane-10
     - 6.89 fF
     - 124
     - 22.6 fF (``load_data[99]``)

In lane-10 the input buffer of ``load_data[4]`` (``input434``) stands at
(0.756, 130.140) um, about 100 um from its pin at (78.201, 156.010) um, and
the pin reads 19.6 fF; in lane-8 the pin's first cell stood 20 um from it
and the pin read 2.6 fF. The lane's placement pulls its input buffers
toward their loads.

Top-12's sign-off found the top's worst slew, 688 ps at SS on
``place31967/Y``, where the flow had seen none over the limit. A timing
session on top-12's database with sign-off's SS SPEF and lane-10's views
(``/tmp`` script, not kept) showed why: ``place31967`` is a BUFx2 that
placement sized for four lane pins of 2.6 fF each (lane-8), and it drives
four pins of 19.6 fF each (lane-10), 106 fF in all. The two SPEFs (the
flow's ``6_final.spef`` and sign-off's ``SS.spef``) give this net the same
27.8 fF of wire.

The top's flow therefore reads the views of the lane that it places,
``build/rtu_lane`` (the default of ``TOP_LANE_VIEWS``), from placement on.

Design-rule repair on the routes
--------------------------------

No stage after the tree repaired slew or capacitance. The global-route
stage now runs ``repair_design -slew_margin 25 -cap_margin 20`` on the
global routes after the second clock balance, legalizes, and routes the
changed nets before the hold chains (``flow/top/global_route.tcl``). The
resizer rejects global-route parasitics while the router is in incremental
mode (EST-0104, seen on the first try), so the repair runs between two
incremental sessions.

Top-14 through the global route
-------------------------------

Top-14 is top-13's flow (commit 8230880) with both changes, from placement
on, reusing top-13's floorplan, scan swap and grid; its global-route script
is commit 9f82bbc's but for the hold chains, which are 8230880's. At the global route
the repair found 566 slew violations with its margins, resized 216 cells
and added 72 buffers; the flow's own report then lists no pin over a limit
(``reports/grt_drv.rpt``). With the heavier lane pins, setup on the global
routes reads -203.4 ps (top-13: -149.4 ps) and hold -57.4 ps after 5,050
hold buffers at 3,507 inputs (top-13: -77.5 ps). The worst setup paths are
the ``ray_valid`` input into the clock gates of the ray intake's skid
buffer (-203.4 ps) and ``u_issue.read_side`` into the candidate data
(-179.4 ps).

Clock gates behind the handshake inputs
---------------------------------------

The gate of the skid buffer's 272 registers (``_54848_`` and its clones)
is clocked at 901 ps at SS, 210 ps before the hub registers' mean arrival
that the port budgets count from, and its enable comes from ``ray_valid``
427 ps after that mean, through the input buffer, an AND with
``ray_ready`` and wires across the hub (497 ps in all), to meet the gate's
63 ps setup time (top-14, ``reports/cts_setup.rpt``). The registers'
own clocks arrive near the mean. The same holds for the shell loader's
gate behind ``shell_valid`` (-148.8 ps on the global routes).

The top's synthesis now leaves out of clock gating every register whose
enable follows ``ray_valid``, ``shell_valid`` or ``cand_ready`` through
logic alone (``flow/synth/top.tcl``, ``CLOCK_GATE_LATE_INPUTS`` in
``flow/synth/rtu_top.mk``); those registers keep the enable as a
multiplexer at D. Synthesis then gives 1,006 ungated registers (the ray
intake's skid buffer and output, 272 each, the shell loader's 378 and 80
of the candidate data), 110 clock gates instead of 120, and 34,011 cells
of 4,750.8 um2 instead of 32,138 of 4,551.1 um2 (counted by a script over
the two netlists, not kept). The wrapper gives the same netlist as the same
selection written into the shared script, which the lane's synthesis
also reads; the lane's netlist is unchanged (``cmp`` against lane-10's
``1_synth.v``).

Top-15
------

Top-15 is commit 9f82bbc's flow from the floorplan on: the top synthesized
with the registers behind the handshake inputs ungated, on lane-10's
views, with the design-rule repair on the global routes. Its first global
route put the hold chains at register inputs as before: setup -73.2 ps,
hold -88.3 ps, 789 paths left within the 5 ps margin with no setup slack
at their register inputs. The worst were ``ray_data[i]`` into
``u_ray_intake.skid_data[i]`` (-71.0 ps at FF), whose register input is
shared with the ``ray_valid`` path that bounds its setup, now through the
multiplexer's select. ``flow/top/hold_fix.tcl`` now takes each short path's
chain at the last cell input along it whose setup slack allows the whole
chain (for these, the multiplexer's data input), and the second global
route gave:

.. list-table::
   :header-rows: 1

   * - stage (top-15)
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - placement, ideal clocks
     - -65.8
     - -0.15
     -
     -
   * - clock tree, placement parasitics
     - -87.8
     - -27.17
     - -168.0
     - worst: ``ray_valid`` into the skid buffer's multiplexers
   * - global route
     - -86.1
     - -37.96
     - -7.5
     - 0 overflow; 515 slew violations repaired; 5,608 hold buffers at
       4,042 cell inputs in three rounds; 740 s
   * - detailed route
     -
     -
     -
     - 8 markers after 16 passes (3,289 s, 12 threads)
   * - ECO, extracted
     - -36.4
     - -1.54
     - -24.2
     - -84.7 ps (TNS -14.39 ns) before; 1,711 cells to SLVT, 226 kept
       for hold

For comparison, top-13 (lane-8's views, gated intake) read -149.4 ps and
hold -77.5 ps on its global routes and -65.9 ps (TNS -0.63 ns) and hold
-68.3 ps after its ECO. Top-15's swap rounds (``flow/route/eco.tcl``)
began with 801 endpoints within 5 ps and ended with 225 that no swap
improved, where top-13's began with 928 and ended with 16; so top-15's
worst is better and its TNS larger (-1.54 against -0.63 ns).

The detailed router's 8 markers are M6 spacings at four places (each
reported twice) where ``shell_data[242]`` and ``shell_data[317]`` run
beside the notch's obstruction at x = 434.5 um, the same kind as top-12's
four at ``load_data[255]``.

Own checks on top-15's final database: outline check passes
(``scripts/check_outline.tcl``); SLVT share 12.7% of the top's own cells
(6,330 of 49,884) and 14.7% of the block (196,866 of 1,338,480)
(``scripts/check_targets.tcl``); area 261,484 um2 at 45% of the core.

Sign-off of top-13
------------------

Top-13 was streamed to GDS and its views written this session (the stage
databases of ``build/rtu_top13``, keys brought up to the committed flow;
its views on lane-8's). The full run (``signoff run signoff/rtu_top.toml
-j 6``) passed lock, design, bench (16 of 16), coverage, size, structure,
equiv (6 of 6), gatesim (24 of 24), mutants (survivors 16 and 23), rtl (7
of 7) and crossings (9 of 9); antenna is N/A on this kit. While cutting the
GDS into DRC windows its process reached 43.8 GB and the kernel killed it
(1,200 windows written; other processes held about 3.5 GB). A second run,
``--only lvs,routing,placement,macros,grid``, passed grid (7 of 7),
placement (4 of 4) and macros (7 of 7); its routing check reached 41.2 GB
beside top-15's detailed route (about 9 GB) and was killed. A third,
``--only lvs``, was killed at 31.6 GB in the same shape survey, again with
the detailed route beside it. DRC, routing and LVS now stand in
``signoff/pending`` with reasons that start with ``tool:``.

Sign-off of top-15
------------------

``signoff run signoff/rtu_top.toml --only
parasitics,corners,slack,electrical,clocks,size,structure,equiv,rtl -j 8``
(``build/signoff_top15_a``), on top-15's GDS and final database:

- PASS size (2 of 2), structure (7 of 7), equiv (6 of 6), rtl (7 of 7),
  parasitics (3 of 3) and corners (11 of 11).
- slack, open: setup -31.6 ps at SS in the functional mode, ``ray_valid``
  into ``u_ray_intake.skid_data[20]``, 132 of 21,546 endpoints, -0.79 ns
  in all; the shift mode meets setup. Hold -24.2 ps at SS (145 endpoints,
  -1.05 ns), -19.5 ps at TT (167, -0.73 ns) and -21.2 ps at FF (344,
  -1.80 ns), the same in both modes, all between hub registers
  (``u_sort.record_exit[36]`` to ``u_shell_loader.load_data[128]``,
  ``u_sort.record_ray_id[6]`` to ``u_issue.exit_held[0][239]``).
  Top-12's run read -102.3 ps and -149.2 ps.
- electrical, failed: 22 pins over the 320 ps slew limit at SS (worst
  366 ps on ``place34542/Y``) and 2 at TT and FF (worst 347 ps), against
  top-12's 303 (worst 688 ps); capacitance passes, so its pending row was
  stale and is removed.
- clocks (with sdc, constrained and exceptions not asked for) had not
  reported when this record was written.

Flat timing on top-15 (``make flat-timing`` with ``FLAT_DIR``,
``FLAT_TOP_NETLIST`` and the top's SPEFs from this run, and lane-10's
sign-off netlist and SPEFs; 1,940 s for SS):

.. list-table::
   :header-rows: 1

   * - figure
     - top-15
     - top-12
   * - broadcast setup at SS, worst lane
     - -49.2 ps (lanes 8 and 9)
     - -32.9 ps (lanes 8 to 11)
   * - stall setup at SS / load setup at SS
     - +136.5 / +61.9 ps
     - +185.3 / +44.5 ps
   * - hold into the lanes, FF
     - +28.1 ps
     - +35.7 ps
   * - whole design: setup SS, hold SS, hold FF
     - -49.2, -103.4, -83.2 ps
     - -102.3, -162.1, -119.4 ps
   * - skew across the hierarchy, SS / FF
     - 254.2 / 169.1 ps
     - 255.9 / 158.3 ps

The worst hold is from a lane's output into the sort network: lane 7's
``u_merge.hit_exit[15]``, clocked at 713 ps, to ``u_sort.record_exit[148]``,
clocked at 925 ps, with 0 ps of wire after the lane's output buffer. The
top's sign-off with the lane's views shows nothing of the kind worse than
-24.2 ps. The flat run has 8,968 drivers without parasitics, among them the
top's side of the nets that cross a lane pin, which reads hold worse than
it is; how much of the 79 ps between the two that explains was not
measured.

Top-16: hold margin of 25 ps at both corners
--------------------------------------------

On top-15 the global route's chains brought hold to 5 ps at FF on the
routes' estimate; hold then read -1.6 ps at FF and -7.5 ps at SS there,
and -24.2 ps after extraction, one path (``u_ray_intake.ray_out[78]`` to
``u_ray_store.origin[5][78]``) losing 17.5 ps at FF. Commit e256c63 repairs
to 25 ps and takes the short paths of both corners. Top-16 is that flow
from top-15's tree:

.. list-table::
   :header-rows: 1

   * - stage
     - top-15
     - top-16
   * - global route: setup, TNS, hold
     - -86.1 ps, -37.96 ns, -7.5 ps
     - -90.6 ps, -37.99 ns, -7.2 ps
   * - hold buffers at the global route
     - 5,608 at 4,042 inputs
     - 14,112 at 10,163 inputs
   * - detailed route
     - 8 markers, 3,289 s (12 threads)
     - 4 markers, 4,563 s (10 threads)
   * - ECO, extracted: setup, TNS, hold
     - -36.4 ps, -1.54 ns, -24.2 ps
     - -45.5 ps, -6.68 ns, -6.7 ps
   * - endpoints within 5 ps after the swaps
     - 225
     - 315
   * - SLVT share, top's own cells
     - 12.7%
     - 11.5% (6,696 of 58,388)

The margin took hold from -24.2 to -6.7 ps, and cost setup 9 ps of WNS and
5.1 ns of TNS: the worst paths are still ``ray_valid`` into the skid
buffer's multiplexers, now -45.5 ps. The global-route estimate still
read -7.2 ps of hold, on paths whose every cell input lacked the setup
slack for a chain. Top-16's worst hold after extraction is
``u_ray_store.tmin[5][7]`` to ``u_bcast.bcast_tmin[7]`` (-6.7 ps). Its
four router markers are two places, each reported twice, where
``shell_data[317]`` passes the notch's obstruction. Outline and SLVT checks
pass, and so does the scan flush (7,684 flops on the chains).

Sign-off of top-16 (``signoff run signoff/rtu_top.toml --only
parasitics,corners,slack,electrical -j 10``, ``build/signoff_top16``):

- PASS parasitics (3 of 3) and corners (11 of 11).
- slack, open: setup -31.7 ps at SS, ``ray_valid`` into
  ``u_ray_intake.skid_data[20]`` as on top-15, 222 of 21,546 endpoints,
  -2.90 ns in all; hold -3.6 ps at SS (8 endpoints,
  ``u_ray_intake.ray_out[17]`` to ``u_ray_store.origin[9][17]``), -0.7 ps
  at TT (1) and -5.0 ps at FF (4, ``u_ray_store.tmin[5][7]`` to
  ``u_bcast.bcast_tmin[7]``), the same in both modes.
- electrical, open: 23 pins over the slew limit at SS (worst 391 ps on
  ``place33912/Y``) and 2 at TT and FF; capacitance passes.

Sign-off read setup 13.8 ps better than the flow's own ECO stage did
(-31.7 against -45.5 ps) and hold 1.7 ps better; on top-15 the two agreed
within 4.8 ps. Top-16 is the better of the two at sign-off: the same worst
setup, and hold -5.0 ps against -24.2 ps, for 2.1 ns more setup TNS.
