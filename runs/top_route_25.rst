Top-25: the top on lane-16's views
==================================

Top-25 is built with ``make top THREADS=8`` at commit 1dd3f50, on the
views of lane-16 (``runs/lane_route_16.rst``), whose setup and hold arcs
carry the lane side's 5% OCV::

    derate_view: early 0.95, late 1.05, clock insertion 382.41 ps from 1 tree arcs,
    largest hold 79.72 ps; 994 setup tables +38.24 ps and x1.05,
    994 hold tables +42.23 ps and x0.95

The top's synthesis ran again, since ``rtl/rtu_pkg.sv`` gained the lane's
part count, and gave the same 4,599.5 um2. The floorplan, scan swap and
grid were not run again.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - total negative (ns)
     - worst hold (ps)
     - time (s)
   * - placement, ideal clocks
     - -47.3
     - -0.202
     -
     - 1,055
   * - clock tree, placement parasitics
     - -155.8
     - -34.15
     - -260.3
     - 418
   * - global route with the clock balance and slew repair
     -
     -
     -
     - 2,489

The tree's figures come before the global-route stage's clock balance and
slew repair, and the hold misses before the hold stage. The worst hold
paths are scan shift paths into the APB registers (``u_ctrl_regs.count``
into ``u_ctrl_regs.counted``).

Not run
-------

The hold stage was running when this record was written.
Since lane-16's sign-off missed by 1.1 ps of setup and 1.2 ps of hold and
its routed ECO changes the lane's views, the next top starts from
placement on the views of the lane that is signed off.
