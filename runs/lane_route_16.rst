Lane-16: a copy of the transform select for each quarter of the buffer
=======================================================================

Lane-16 is built on commit 50cf834, where each quarter of the active shell
buffer takes its data select and clock-gate enable from its own register
copy of ``|ray_stage[3:1]``, with ``make lane THREADS=6`` on the flow of
commit 4259fc4. Lane-15 had missed setup by 69.2 ps on the single select,
which reached the buffer's 576 multiplexers through a chain of BUFx24 and
slew buffers across the tile.

The four copies survive synthesis as ``u_ctrl.g_transforming[0..3].copy``
(``keep`` on the register and its process). The assertion
``a_transforming`` holds every copy equal to ``|ray_stage[3:1]``. With
``bcast_valid`` left out of a copy's input, the lane bench (seed 1)
stopped at 75 ns::

    [75] %Error: rtu_lane_ctrl.sv:99: Assertion failed in rtu_lane_tb.dut.u_ctrl.a_transforming

Size
----

Synthesis gave 12,263.7 um2 (lane-15: 12,242.4) and 112,375 cells, with
7,928 flops. The core stays at 145.584 x 168.210 um::

    synthesized cells 12263.7 um2, scan swap of 7928 flops adds 578.0 um2
    planned utilization 0.580 with 10% growth, 0.528 at the floorplan

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - lane-16 setup (ps)
     - lane-16 hold (ps)
     - lane-15 setup (ps)
   * - detailed placement, ideal clocks
     - -21.4
     - -1.2
     - -17.0
   * - clock tree
     - -1.8
     - +9.5
     - -1.3
   * - global route
     - -63.1
     - +6.1
     - -96.6
   * - detailed route, extracted, before the swaps
     - -41.5
     -
     - -119.6
   * - after ten rounds of threshold swaps
     - -1.1
     - -2.7
     - -69.2

No path from ``ray_stage`` is among the worst after placement or global
routing. The worst setup path after the swaps runs from the ray input
register ``origin[87]`` into ``u_transform.g_unit[1].difference[2][21]``.
The worst hold path is the input ``bcast_origin[59]`` into ``origin[59]``
at FF, whose register is clocked 19.5 ps after the mean arrival from which
the port's budget counts.

Detailed routing took 8,095 s on 6 threads and peaked at 29.3 GB, and
ended with no violation. The ECO swapped 2,870 cells to SLVT and kept 27
for hold. The routed lane is at 57.6% of its core (14,111.7 of
24,488.7 um2) and 15.5% of its cells are SLVT (``make
check-targets-lane``). The scan flush passes on 4 chains of 1,982 flops,
all 7,928 flops of the lane (``make check-scan-lane``, 114 s).

The views' derate: clock insertion 382.41 ps, setup tables +38.24 ps and
x1.05, hold tables +42.23 ps and x0.95.

Sign-off of lane-16
-------------------

``signoff run signoff/rtu_lane.toml -j 6 --record`` (4,000 s) reads FAIL:
23 checks pass, slack and clocks fail, and size is open (108,180 cells
against 81,000)::

    fail hold/func/SS: -0.001225 ns, load_data[158] to u_buffer.shadow_high[158]$_DFFE_PP_/D
    fail hold/func/FF: -0.001103 ns, bcast_origin[59] to origin[59]$_DFFE_PP_/D; 2 of 15910 endpoints
    fail setup/func/SS: -0.001134 ns, origin[87]$_DFFE_PP_/QN to u_transform.g_unit[1].difference[2][21]$_SDFFCE_PP0P_/D
    fail slew/func/TT: 61.371 ps (at most 60), u_ctrl.context_tmin[2][13]$_DFFE_PP_/CLK; 2 of 7928 pins over

The shift mode reads the same hold misses. Among the checks that pass:
LVS, DRC (0 violations; 15,288 markers in 12 rules that stock blocks break
too), routing, gatesim (24 of 24), equiv, rtl, IR (0.209%, 1.47 mV),
power (31.18 mW at TT on the workload), mutants (93.3%, control 90%;
survivors 5, 8, 90 and 91) and coverage. Clock latency is 341 ps at SS
and skew 78.0 ps.

The four copies pass the equivalence and RTL comparison as registers of
their own. Mutant 107 of lane-15's draw (``context_good``'s term
inverted) is caught by the bench's new case ``alternating`` in run
``stalls``.

Routed ECO (lane-17)
--------------------

The lane now runs the top's routed ECO after its threshold swaps (commit
abd0688). Its first plan on lane-16's database found the 5 endpoints
within 5 ps of setup but no cell to size, since the slowest-slewing cell
of each path had no stronger master; the plan now takes the slowest cell
among those that have one::

    [INFO FLW-0053] 5 endpoints within 5 ps of setup, 2 cells to size up
    [INFO FLW-0057] 8 drivers of nets within 10% of the slew limit, 8 more cells to size up
    [INFO FLW-0054] routed ECO plan: 10 cells sized up, 709 hold paths within 10 ps,
      709 hold cells at 709 inputs, 0 paths without room

The apply step's detailed routing on 8 threads took 33 minutes for its
first pass (1,274 violations after it) and was at 840 violations in its
second pass when this record was written. Lane-17 has no final database,
views or sign-off yet. The two clock pins over the slew limit are on
clock nets, which the ECO does not size.
