Lane-15: the per-root axis on a core grown for 58%
===================================================

Lane-15 is the first lane on the RTL of commit fcbb864, where the face
solver forms x0 and dx along both axes at each root and takes the axis with
the larger ``|dx|``. It was built with ``make lane THREADS=8`` on the flow
of commit 4259fc4.

Size
----

Synthesis gave 12,242.4 um2 and 108,040 cells (lane-14: 95,539 counted by
sign-off), with 7,924 flops. With 5% growth the old core would have held
the netlist at 62.0% at the floorplan and 65.1% planned, so the core is now
sized from the netlist with 10% growth::

    synthesized cells 12242.4 um2, scan swap of 7924 flops adds 577.7 um2
    core 145.584 x 168.210 um, 623 rows of 2696 sites, taps 81.9 um2
    planned utilization 0.579 with 10% growth, 0.527 at the floorplan

The routed lane reads 57.3% (14,021.3 of 24,488.7 um2,
``make check-targets-lane``), against at most 58%.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - total negative (ns)
     - worst hold (ps)
   * - detailed placement, ideal clocks
     - -17.0
     - -2.50
     - -1.7
   * - clock tree
     - -1.3
     - -0.004
     - +9.7
   * - global route
     - -96.6
     - -56.9
     - +9.6
   * - detailed route, extracted, before the swaps
     - -119.6
     - -10.7
     -
   * - after ten rounds of threshold swaps
     - -69.2
     - -0.886
     - +1.4

Detailed routing took 5,848 s on 8 threads (lane-14: 2,301 s on 10) and
peaked at 29.3 GB, and ended with no violation.

Setup miss
----------

Sign-off (``signoff run signoff/rtu_lane.toml -j 6 --record``) reads the
same -69.2 ps at SS on 28 of 15,899 endpoints. Every one starts at the ray
valid pipeline's ``u_ctrl.ray_stage[1]`` and ends at a clock gate's enable
or a shell buffer ``active`` register::

    316.8 ^ u_ctrl.ray_stage[1]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
    400.5 ^ u_ctrl.ray_stage[1]$_SDFFCE_PP0P_/QN
    440.2 v wire1057/Y (BUFx24_ASAP7_75t_SL)     53 loads
    525.4 v wire1053/Y (BUFx24_ASAP7_75t_SL)     66 loads, 36.2 ps of wire before
    650.5 v wire1052/Y (BUFx24_ASAP7_75t_SL)     66 loads, 64.4 ps of wire before
    ...   eleven slew buffers of the enable
   1246.5 v _211932_/ENA (ICGx1_ASAP7_75t_L)
   1235.5 ^ _211932_/CLK                         capture clock
                             -69.2   slack (VIOLATED)

Two things add up. The start register sits behind a clock gate, so its
clock arrives at 317 ps against 236 ps at the capturing gate, and its enable
runs across the grown tile through three BUFx24 stages and eleven slew
buffers, about 170 ps of it in wire. The swaps cannot shorten the wire. The
likely mends, not tried: clock ``ray_stage`` from the ungated tree, or give
each part of the shell buffer its own copy of the register. Either needs a
new lane layout.

Not run
-------

The lane's own flat-timing and scan-flush checks were not run on lane-15.
