Top grid halo, lane-13 and top trial 20t
========================================

Runs of 2026-12-22 on a new machine with an empty build folder. Times
are wall-clock on this machine's 15 cores.

The grid's halo at the lanes
----------------------------

``make top-pdn`` on the synthesis of commit bb40ed0's RTL, then the grid
stage (``flow/top/pdn.tcl``) again in scratch folders with the lanes'
grid halo (``define_pdn_grid -macro -halo``) in y at 0.50, 0.40, 0.27 and
0 um, each database read for the M5 straps ending between y 170 and
176 um and the vias near the VDD rail at y 173.61 um (the top rail of the
channel between lane rows 0 and 1, whose pins had read 15.1% of static
drop on top-19):

.. list-table::
   :header-rows: 1

   * - halo (um)
     - VDD straps end at (um)
     - VSS straps start at (um)
     - vias near y 173.61 um
   * - 0.54 (top-19)
     - 173.093
     - 165.852
     - 103
   * - 0.50
     - 173.093
     - 165.812
     - 103
   * - 0.40
     - 173.633
     - 165.712
     - 484
   * - 0.27, 0
     - 173.633
     - 165.58 to 165.60
     - 484

The via at the rail needs 23 nm of M5 past it, which a halo of 0.50 um
or more does not leave; the rows end 0.54 um from the lanes (the taps'
halo), so the straps stopped one rail short. The VSS straps likewise
missed the channel's bottom rail at y 165.78 um. Commit 3c7d538 sets the
halo at 0.40 um: 456 more VDD vias and 453 more VSS vias in the grid
stage, no warnings. No top has been built to sign-off on it.

Lane-13 (not kept)
------------------

``make lane THREADS=10`` with the lane's port buffers set, after
``buffer_ports``, on the free sites nearest their pins in the eight rows
along the pin edge and held FIRM during global placement (532 buffers:
493 inputs, 39 outputs). Synthesis as lane-12.

- Placement -26.2 ps (lane-12: -47.6 ps), 11,632 um2, 56%.
- The tree -19.3 ps (lane-12: -2.1 ps), hold +9.8 ps; 584 s.
- A view written from the tree's database (placement parasitics) gave the
  data pins at most 3.5 fF and 1.8 fF at the median (lane-10's routed
  view: up to 22.6 fF, 124 of 544 pins over 10 fF); ``scan_en``,
  ``scan_in[0]`` and ``clk``, which have no port buffer, 31.7, 30.7 and
  19.6 fF.
- Global route stopped with ``GRT-0232`` (routing congestion too high)
  after its repair round, with the layer adjustment brought down to 0%.
  The congestion map was not read; the buffers packed along the pin edge
  are the likely cause. The change was taken out of the flow.

Top trial 20t
-------------

``make top-global-route THREADS=5`` on lane-13's tree-stage views, with
the grid of commit 3c7d538 and two clock-balance changes that were not
kept: the leaves balanced up to the 90th percentile of the arrivals in
place of the median, and the first balance buffer of a leaf at its
driver's size where that is a larger buffer.

- Placement -50.9 ps (TNS -0.123 ns), 302 s.
- The tree -79.1 ps (TNS -9.55 ns, top-19: -88.4 ps and -4.73 ns), hold
  -218.4 ps; the balance target 1,035 ps, 725 buffers; 175 s. The
  latest leaves are the stall registers ``lane_stall[*]`` (up to
  1,161.8 ps at SS, against 620.9 ps at lane 3's clock pin).
- Global route 660 s: balanced again to 1,059.8 ps with 1,139 buffers in
  all, 8 sinks left above 1,100 ps.
- Hold stage 1,029 s: 14,955 chain cells at 10,013 inputs, 530 refused;
  setup -279.8 ps (TNS -28.4 ns) and hold +0.4 ps on the global routes
  (top-19: -279.7 ps, -21.99 ns and -15.6 ps). The worst paths are the
  load bus, ``u_shell_loader.load_data[236]`` into lanes 2 and 3 and
  ``load_data[247]`` into lanes 10 and 11.

With the lanes' pins at a tenth of their load, the load bus missed by as
much as before, so the pins' load is not what limits it. The balance
changes gave more setup TNS and were taken out; the trial's lane views
were not the routed lane's, so its figures compare with top-19's only
roughly. The trial's database was not routed further.
