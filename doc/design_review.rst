Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it, and each finding came with a failing case. Findings R1 to R10 came before
the design work, and S1 to S3 from a second reading of the plan. Each was
fixed in the specification. The last column names the test or run that must
show the fault closed, and test names are the plusargs runs of
``tb/rtu_tb.sv``.

T1 to T3 came from our own runs and changed the plan. They have not yet had
a reading by reviewers outside the design work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With 12 lanes, or one lane masked, a 16-shell leaf runs in two passes.
       Ray 0's hit at 5.0 in pass 1 leaves before rays 1 to 7 and its hit at
       2.0 in pass 2 after them, and the leaf runs at half rate.
     - serious
     - A leaf holds at most as many shells as there are enabled lanes. An
       oversize leaf is an error mode: it completes in passes, ordered within
       each pass, and is counted.
     - ``oversize`` against the model's pass rule, and ``workload`` at
       ``NUM_LANES``-shell leaves
   * - R2
     - Leaves A, B, C back to back: C's shell IDs are written while rays A4
       to A7 are still being sorted, so their candidates carry C's IDs.
     - serious
     - Leaf slots in the shell-ID table, and each ray's slot and ray ID in a
       delay line that matches the lanes' latency and stops with the stall.
     - ``workload`` with distinct shell IDs, every ``cand_data`` checked
   * - R3
     - A stall during loading closes the shadow buffers' clock gates while
       the loader moves on, so a beat is lost.
     - serious
     - The load-bus register and shell-ID writes stop with the stall, and
       ``shell_ready`` is low during a stall.
     - ``stalls`` with ``cand_ready`` low for 20 to 100 cycles during loading
       and on a pass's first ray
   * - R4
     - Eight rays accepted back to back reach the broadcast register at
       8 + 5k cycles, so ray 7 waits 66 cycles.
     - serious
     - ``ray_ready`` admits a ray only when its leaf will be loaded in time
       and at most K = 2 rays wait ahead of it.
     - ``latency``, figure ``first_candidate_cycles``
   * - R5
     - A mask written in mid-leaf drops a shell for the leaf's last rays, a
       zero mask hangs both ports, bits above N lose shells, and an APB reset
       after one write flips the mask through a toggle handshake.
     - serious
     - One mask register in the ``clk`` domain, written by a four-phase
       request, latched at each leaf's first shell, bits at N and above read
       0, a zero mask refused with ``apb_pslverr``.
     - ``mask`` and ``reset_apb``
   * - R6
     - A counter read while ``rst_n`` is low waits for a domain that never
       answers, so ``apb_pready`` hangs.
     - serious
     - Accesses to the ``clk`` domain complete at once with ``apb_pslverr``
       during its reset, the mask returns to all lanes, and both streams
       restart at a leaf boundary.
     - ``reset_compute`` with a read in flight and a watchdog on
       ``apb_pready``
   * - R7
     - Four compare-exchange levels of the sort in one cycle take about
       1,445 ps at SS against 1,035 ps.
     - serious
     - Two levels a cycle, a five-cycle sort.
     - slow-corner setup of ``rtu_top`` at placement, worst paths read in
       ``rtu_sort``
   * - R8
     - A tile sized at 58% of its synthesized area is at 60% once scan and
       taps are in, and 65 to 75% after routing.
     - serious
     - The tile is sized from its routed area, and a routed trial lane
       replaces the estimate before RTL freeze.
     - CI floorplan check on the placed lane, and the routed lane at most
       58% full (``scripts/check_targets.tcl``), which passes on lane-18 at
       56.2%; lane-19's sign-off reads 56.2% too
   * - R9
     - A top share of 0.45 ns and a lane share of 0.55 ns leave 35 ps of the
       cycle, less than the 5% derate.
     - minor
     - Lane input delay 0.60 ns, the top's route within 0.45 ns.
     - flat timing report of the stall and broadcast paths at SS and FF,
       which fails on top-28: the broadcast misses setup by 64.0 ps at SS
       (lane 11), while the stall path keeps +314.9 ps of setup at SS
   * - R10
     - The first box was 1.305:1, the tile was off the row grid, and the
       notch fell mid-channel.
     - minor
     - H in whole rows, W = 1.3 H on the grid, tiles on rows and sites, 4 um
       kept from the notch.
     - CI outline check and sign-off's placement check
   * - S1
     - Leaves of one shell and one ray start every five cycles. The fourth
       leaf reuses the first leaf's table slot before that leaf's hit is
       issued (about cycle 30), so its candidate carries the wrong shell ID.
       Eight-ray leaves hold a slot for about 125 cycles, more than three
       leaves.
     - serious
     - Four slots. A slot is freed only when the issue unit has read the
       shell IDs of its pass's last ray, and ``shell_ready`` is low while no
       slot is free.
     - ``short``: twelve one-shell, one-ray leaves back to back with all
       four slots in use, every shell ID checked
   * - S2
     - With ``clk`` on the west edge, the tree reaches the far column of
       lanes about 0.6 ns after the pin. The skew limit then pushes every
       port register late, and ``shell_ready`` keeps 55 ps for its output
       path.
     - serious
     - ``clk`` enters on the notch's west-facing edge beside the hub, so the
       root is central. Port budgets count from the mean clock arrival.
     - top placement and clock tree: port register skew and the port
       budgets in sign-off timing
   * - S3
     - The lane's input delay counted from its clock pin leaves out its
       insertion delay, so both levels close and the flat path fails by
       70 ps.
     - serious
     - The lane's port delays count from the mean clock arrival at its
       registers (``at_mean_arrival``), and the top balances its flops to
       the lanes' registers.
     - flat timing report of the stall and broadcast paths, which fails on
       top-28 on skew (214.3 ps at SS and 117.9 ps at FF), broadcast setup
       (-64.0 ps at SS), hold (-87.4 ps at SS and -59.8 ps at FF, into
       ``u_sort.record_exit``) and the load bus (-12.4 ps at SS)
   * - T1
     - With the hub in column 2 of rows 1 and 2, the candidate output
       registers are pulled 170 um toward their pins under lane 7, and the
       east arm's last lane is 554 um from the hub. Placed setup slack was
       -84.5 ps.
     - serious
     - The hub takes column 2 of rows 0 and 1, above the candidate pins, and
       the lanes take the slots whose pin edges are nearest the hub.
     - top placement (run record "Top floorplan, power grid and placement")
   * - T2
     - A clock gate's clock arrives about 160 ps before the lane registers'
       mean, so the stall had 0.22 ns inside the lane and missed the gates'
       enables by 59 ps after the lane's first clock tree.
     - serious
     - The stall's lane input delay is 0.45 ns, and the hub delivers it
       within that.
     - lane clock tree and routing, flat timing report of the stall path.
       On top-28 the stall path keeps +314.9 ps of setup at SS and +106.2 ps
       of hold at FF, but the report as a whole fails (row S3).
   * - T3
     - The 6 x 4 grid of the frozen outline gives a tile core of about
       20,800 um2. The lane after the per-root axis needs 14,112 um2 routed,
       68%, and the outline had been grown to 939.276 x 722.520 um to keep
       58%.
     - serious
     - The frozen outline is restored with five tile columns in the south
       band and two in the north arm, 12 slots of 163.296 x 156.600 um, and
       the hub in column 1 of rows 0 and 1, under the north arm.
     - outline check (``make check-outline``, which fails on a die larger
       than the frozen outline), lane utilization at most 58%
       (``scripts/check_targets.tcl``, 56.2% on lane-18, passes), top
       placement and flat timing of the hub-to-lane paths: top-28, routed in
       this outline, passes the outline check and fails flat timing
       (row S3)
