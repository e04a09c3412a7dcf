Synthesis trial and first placed lane
=====================================

The first complete RTL of the lane and the hub was synthesized at the slow
corner (SS, 0.63 V, 100 C), and the lane was taken through its own stages to
detailed placement.

Synthesis runs the stock steps with the project's script
(``flow/synth/synth.tcl``): slang as the frontend, LVT then SLVT,
``DFFHQx4`` in ``DONT_USE_CELLS``, no adder map, Kogge-Stone carry chains,
and Yosys ``clockgate`` with ``ICGx1_ASAP7_75t_L`` ahead of ``dfflibmap``.
Registers keep their names (``u_face.h[2][1]$_SDFFCE_PP0P_``). ``ICGx1`` is
enough because each gate will drive the clock tree's first buffer and not
its flops. The top is synthesized with ``rtu_lane`` as a black box.

Mapping
-------

We compared three mappings of the same lane RTL, first by timing without
wires on the synthesized netlist and then through placement.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area (um2)
     - WNS without wires (ps)
     - WNS placed (ps)
     - TNS placed (ns)
     - Yosys time
   * - stock adder map, ABC speed script
     - 87,677
     - 10,101
     - -468.6
     - not run
     - not run
     - 8:50
   * - no adder map, ABC speed script
     - 89,923
     - 10,542
     - -5.6
     - -98.1
     - -134.6
     - 10:19
   * - no adder map, ABC area script
     - 100,050
     - 10,831
     - +153.9
     - -30.7
     - -4.4
     - 5:24

The area script (``ABC_AREA = 1``) maps against the period and then
buffers and sizes. It costs 11% more cells, mostly inverters, and 3% more
area, but it halves the synthesis time and takes 67 ps off the placed WNS,
so the flow uses it. Leaving out the stock adder map is worth about 460 ps.

Cell counts
-----------

The lane's counts are those of the RTL of ``a4dbe15``, with the area
script. The top's are at 12 lanes, with the working tree on ``4dfccf8``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - ICGs
     - buffers
     - inverters
     - SLVT
     - area (um2)
   * - ``rtu_lane``
     - 100,050
     - 6,625
     - 50
     - 3,837
     - 15,308
     - 13,944 (13.9%)
     - 10,831.0
   * - ``rtu_top``, own logic
     - 31,809
     - 7,599
     - 121
     - 1,535
     - 5,348
     - 3,607 (11.3%)
     - 4,459.2

The top's flops include six ``DFFASRHQNx1`` in the reset synchronizers,
which stay out of the chains. With 16 lanes the top's own logic was 33,458
cells. Yosys reports::

   Chip area for module '\rtu_lane': 10831.044600
     of which used for sequential elements: 1931.850000 (17.84%)
   Chip area for module '\rtu_top': 4459.234680
     of which used for sequential elements: 2216.393280 (49.70%)

Lane count
----------

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - 12
     - 13
     - 14
     - 15
     - 16
   * - lanes and top (cells)
     - 1,232,409
     - 1,334,108
     - 1,434,158
     - 1,534,208
     - 1,634,258

The counts for 13 to 16 lanes take the top's logic at 16 lanes. Every count
is far above 450,000 cells, and 12 lanes come nearest, so ``NUM_LANES`` is
12. The lane is 3.7 times the 27,000 cells of the estimate, and without
buffers and ties it holds 1.8 times the 54,000 cells planned, so the size
check will fail until the lane shrinks. The arithmetic units are most of
it. Of the lane's 87,649 generic Yosys gates, the 32 ``rtu_f19_add`` take
32,320 (1,010 each), the 24 ``rtu_f19_mul`` 22,368 (932 each), the six
``rtu_f32_sub`` 11,762 (1,960 each) and the four ``rtu_f19_div`` 7,392
(1,848 each).

Floorplan
---------

The core is sized from the synthesized area with the scan swap, taps and
20% growth at 58%. For ``a4dbe15`` the floorplan stage reads::

   synthesized cells 10831.0 um2, scan swap of 6625 flops adds 483.0 um2
   core 142.938 x 164.970 um, 611 rows of 2647 sites, taps 80.3 um2
   planned utilization 0.579 with 20% growth, 0.483 at the floorplan

With margins of two rows and ten sites the lane is 144.018 x 166.050 um
(615 rows of 2,667 sites), against 80.4 x 93.2 um in the first plan. The
542 signal pins sit on the north edge, M5 and M3 alternating on 0.144 um
slots, in the groups ``bcast_*``, ``clk``, ``stall``, ``rst``, ``load_*``,
``hit_*`` and ``scan_*`` from west to east. The supply pins are the M5
straps on a 5.4 um pitch. After global placement and stitching the
floorplan check reads::

   PASS utilization: 11139.8 um2 of cells and taps in a core of 23580.5 um2, 0.472 (at most 0.58)
   PASS chains: lengths 1656 1656 1656 1657
   check_floorplan: 15 passed, 0 failed

and the early sign-off of the same database::

   PASS  constrained  19 of 19 items passed, 130 s
   PASS  sdc          20 of 20 items passed, 130 s
   SIGNOFF PARTIAL rtu_lane (not signed off): 5 passed; ...

``make ci-lane`` runs this part, from synthesis to both checks, in 12
minutes.

Placed timing
-------------

Timing is read at SS with 5% derates, 32 ps of setup uncertainty, ideal
clocks and the placement's wire estimate. Hold is read at FF. The later
RTL is the working tree on ``4dfccf8`` (100,086 cells, 7,160 flops, a lane
of 144.936 x 167.130 um).

.. list-table::
   :header-rows: 1

   * - RTL and mapping
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - first RTL, speed script
     - -192.7
     - -229.4
     - -0.7
     - 48%
   * - ``a4dbe15``, speed script
     - -98.1
     - -134.6
     - +1.1
     - 48%
   * - ``a4dbe15``, area script
     - -30.7
     - -4.4
     - +4.3
     - 49%
   * - later RTL, area script
     - -29.5
     - -7.0
     - +0.2
     - 49%

Both runs with the area script meet the placement target of -53 ps and
have no slew, capacitance or fanout violation. On ``a4dbe15`` the worst
path is one F19 addition, ``t = z0 + v dz``, in a single stage of 36
cells::

   Startpoint: u_face.g_root[0].z0[2][105]$_DFFE_PP_
   Endpoint: u_face.t[0][15]$_SDFFCE_PP1P_
        7   97.2   97.2 v u_face.g_root[0].z0[2][105]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       21   47.4  175.1 v _149102_/Y (NAND2x2_ASAP7_75t_L)
      ...
       16   50.3  706.2 ^ _149815_/Y (NAND2x2_ASAP7_75t_L)
      ...
       17   64.5  949.3 ^ _149889_/Y (AOI21x1_ASAP7_75t_SL)
      ...
        1   12.6 1030.7 ^ _149905_/Y (NAND2x1_ASAP7_75t_SL)
              1030.7   data arrival time
               999.9   data required time
               -30.7   slack (VIOLATED)

All 578 failing endpoints end stages that hold one F19 operation, and the
later RTL shows the same picture (701 endpoints, the square root's step
worst at -29.5 ps):

.. list-table::
   :header-rows: 1

   * - registers
     - operation in the stage
     - worst slack (ps)
   * - ``u_face.t``
     - F19 add, ``z0 + v dz``
     - -30.7
   * - ``u_face.g_root[*].uddz``
     - F19 multiply, ``u ddz``
     - -30.0
   * - ``u_face.u_u1.y``
     - divider, last stage
     - -27.6
   * - ``u_transform.g_unit[*].difference``
     - binary32 subtract
     - -24.2
   * - ``u_face.g_root[*].u_v.g_stage[*].scaled``
     - divider step
     - -23.0
   * - ``u_face.h``, ``u_face.f0_f2``, ``u_face.e``
     - F19 add
     - -20.8 to -20.5

On the first RTL the same stages failed by 165 to 193 ps. There a face
selection mux stood ahead of each multiplier (``u_ctrl.ray_stage[8]`` to
``u_face.xy_term``, 266 ps of buffered fan-out before the multiplier
starts), and ``u_face.m`` to ``u_face.h`` took 1,204 ps for one addition.

What limits it
--------------

- One F19 operation takes 1.00 to 1.03 ns at SS with derates, against a
  budget of 1.00 ns, so a stage has no margin left. The clock tree's skew
  and the routed wires are likely to cost more than the 31 ps that repair
  could not find, so the stages in the table need a lighter operation or
  a second stage before the tree is built.
- Repair at placement takes 11 to 12 minutes and adds 1,506 buffers and
  4,136 resizings, 3,041 of them to SLVT.
- The lane's area is three times the planned tile, so the first outline
  (about 538 x 414 um) holds neither 16 nor 12 lanes.

Not checked
-----------

- Hold is read with ideal clocks, so it shows little yet. The clock tree,
  routing and the lane's views were not run.
- The top was only synthesized. Its early sign-off on the netlist fails
  ``sdc`` because no ``[[timing.port]]`` gives budgets for the scan ports in
  ``func`` or for any port in ``shift``.
