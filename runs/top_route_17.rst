Lane-11 and top-17: a rebuild on a new machine, the ray intake and the hold chains
===================================================================================

This record covers one working day on a machine whose build folder started
empty, so both levels were rebuilt from the committed files: lane-11 (the
lane's flow and inputs as for lane-10), a trial of the top on early lane
views, and top-17. Times are wall-clock times on 15 cores shared between
the runs named.

Lane-11: lane-10 rebuilt
------------------------

``make lane THREADS=10`` from commit a50e1ab, whose lane flow, RTL and
constraints are those of lane-10 (commit de3774b). Every stage gave
lane-10's figures (``runs/runs.csv``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - area (um2)
   * - detailed placement, ideal clocks
     - -47.6
     - -23.20
     - -2.6
     - 11,584
   * - clock tree (1,734 s)
     - -2.1
     - -0.02
     - +9.4
     - 12,421
   * - global route (373 s)
     - -61.5
     - -46.74
     - +9.8
     - 12,474
   * - detailed route (6,077 s, 10 threads beside other runs)
     - 18,638 1,975 1,234 25 4 4 0 violations, as lane-10
     -
     -
     -
   * - threshold-swap ECO, extracted
     - +5.0
     - 0.0
     - +2.8
     - 12,474

The ECO swapped the same 2,799 cells and kept the same 9 for hold. The
lane's sign-off figures of lane-10 (``runs/lane_signoff.rst``) therefore
stand for lane-11; its sign-off was not run again except where this record
says so.

The ray intake's data enables
-----------------------------

Top-16's sign-off missed setup by 31.7 ps on 222 endpoints, all from
``ray_valid`` into the skid buffer's data registers, whose load enable
followed the port through ``accept`` (``runs/top_route_14.rst``, Top-16).
Commit 9158671 lets both entries of the intake take ``ray_data`` in every
cycle that ``ray_ready`` is high and they could hold a ray taken then, since
an entry's data is read only with its valid bit (``doc/plan.rst``, RTL
freeze). At the top, ``signoff run --only lock,design,bench,mutants,coverage``
passed (bench 16 of 16, the same mutant survivors 16 and 23), and so did the
early sign-off of the new synthesis and the four-state reset check (17
signals known; its self-test fails as it should). The top's synthesis now
has 112 clock gates, the intake's entries being gated again, and 4,599.2
um2 of cells (4,750.8 with the entries ungated).

Trial: the top on the lane's global-route views
-----------------------------------------------

While the lane was routed, the top was taken to its global route on views
written from lane-11's global-route database without parasitics
(``LANE_VIEW_DB``, ``LANE_VIEW_SPEF`` empty; ``build/rtu_top_early``, five
threads). These views are early, so the figures judge the flow, not the
top.

- Placement, ideal clocks: -54.8 ps (TNS -0.145 ns), against the aim of
  -53 ps; top-15 read -65.8 ps on the final views. The worst paths are
  ``cand_ready`` into the far stall registers ``lane_stall[0]`` and ``[1]``.
- Clock tree: setup -86.1 ps, ``ray_valid`` into ``u_ray_intake.ray_ready``,
  whose clock reaches it 106 ps before the reference pin of the port
  budget: the input delay counts from that pin's late arrival and the
  register's early one, and 5% derates on a tree of about 900 ps cost
  about 90 ps (the tree pads the hub with a chain of 20 delay buffers to
  match the lanes' registers). The skid buffer's registers no longer
  appear among the worst paths.
- Global route with a slew margin of 40%: setup -252.0 ps (TNS -40.85 ns),
  hold -11.7 ps; with 25% (top-16's margin, the same tree): -267.4 ps
  (TNS -43.12 ns). The margin is not the cause. The worst paths are the
  shell port into ``u_shell_loader.load_data``, through hold chains of two
  to four HB4xp67 whose cells stand about 33 um from the input that they
  delay (legalized only after the last round, where the rows next to the
  shell pins are full), so that the last cell drives a long wire (16.7 fF,
  195 ps at SS).

``trim_hold_chains`` (``flow/top/hold_fix.tcl``) takes cells back, after
each timed round, from any chained input that fails setup on the routes,
as many as its deficit counts, and refuses that input later. On the trial's
tree it gave back 232 cells and took TNS from -40.85 to -30.31 ns; setup
still read -243.8 ps behind a chain legalized 33 um from its input
(``build/rtu_top_trim``). Commit 96a8ab4 also legalized each round's chains
before timing them; with that, the timer crashed (signal 11 in the
required-time search) at the first query after the legalization, on the
trial and on top-17's first global route, so commit 7072e87 legalizes the
chains after the last round again, as the trial without it had run.

Top-17
------

Top-17 is the flow of commit 7072e87 on lane-11's views, with the top
synthesized after the ray intake's change (12 threads):

- Placement, ideal clocks: -53.3 ps (TNS -0.156 ns), 0.3 ps short of the
  -53 ps aim (top-15: -65.8 ps).
- Clock tree, placement parasitics: setup -150.7 ps (TNS -23.74 ns), hold
  -274.6 ps. The worst is ``scan_out[4]`` in the functional mode, behind
  eleven wire buffers from ``u_sort.record_exit[199]``; then
  ``u_issue.stall`` into ``u_ray_intake.ray_out`` (-109.3 ps) and the
  clock gates of the broadcast (-102.4 ps). Top-15's tree read -87.8 ps.
- Global route (1,495 s): three hold rounds put 14,157, 352 and 102
  cells at 9,825, 265 and 73 inputs, and the trim gave back 35, 32 and 3
  where a chain left setup failing. Setup -116.6 ps (TNS -40.34 ns), hold
  -31.9 ps. The worst setup is ``ray_valid`` into ``u_ray_intake.ray_ready``
  (the admission state, not the entries), then
  ``u_ray_setup.u_reciprocal.y[5]`` into ``u_ray_store.shear_of``
  (-91.5 ps). The worst hold is ``u_ray_store.tmin[5][10]`` into
  ``u_bcast.bcast_tmin[10]``, on an input that gave its chain back. Top-16
  read -90.6 ps, -37.99 ns and -7.2 ps here.
- Detailed route (3,521 s on 12 threads): 12,790 1,613 946 49 28 25 0
  violations, so seven passes and no marker left (top-16 stopped at 4
  markers at the notch after 16 passes).
- ECO on the extracted routes (145 s): setup -130.2 ps (TNS -8.93 ns)
  before the swaps; 1,285 cells to SLVT for setup (18 kept for hold) and
  958 drivers of nets within 10% of the slew limit, none undone for hold;
  then setup -92.1 ps (TNS -2.04 ns) and hold -28.6 ps. The worst setup is
  now ``shell_valid`` into ``u_shell_loader.load_data``: the port's enable
  reaches the loader's 378 data registers through a buffer tree of four
  levels (BUFx3 to BUFx24, fanouts 31 to 61), the same shape as the ray
  intake's before commit 9158671, into registers clocked at 768 ps against
  the reference pin's 907 ps. The worst hold is ``u_ray_store.tmin[5][10]``
  into ``u_bcast.bcast_tmin[10]`` (-28.6 ps) and its neighbours, inputs that
  gave their chains back at the global route. Top-16's ECO read -45.5 ps,
  -6.68 ns and -6.7 ps.
- Slew after the ECO, by the flow's own extraction: two cell pins over the
  320 ps limit (``place32579/A`` 355 ps, ``place32814/A`` 325 ps), and 1,566
  lane input pins, up to 962 ps on ``bcast_origin[73]`` of lanes 0 and 1.
  The lane's views set no max_transition, so neither the flow's repair nor,
  it seems, sign-off's electrical check holds a lane pin to a limit. That
  net (``net31805``) runs 294 um from ``place31805`` (BUFx5) to the north
  arm on M3 (153 um) and M4 (123 um), with 48.8 fF of wire and 318 ps of
  wire delay at SS.

Sign-off of top-17
------------------

``signoff run signoff/rtu_top.toml --only ...`` in four runs side by side,
each with its own ``--out``, on top-17's GDS and final database, with a
40 GB swap file added to the machine (``build/signoff_top17_*``):

- Logic and layout (``size,structure,equiv,rtl,placement,macros,grid,
  crossings,antenna -j 3``): PASS size (2 of 2), equiv (6 of 6), structure
  (7 of 7), rtl (7 of 7; 38 of 29,364 compare points rest on 20,000 random
  cycles), grid (7 of 7), placement (4 of 4), crossings (9 of 9) and
  macros (7 of 7); antenna N/A (the kit has no antenna rules). Figures:
  32,696 synthesized cells, 8,287 um2 of the top's own cells.
- LVS (``--only lvs -j 2``): PASS, 7 of 7, in 3,373 s. Top-13's attempts
  were killed at 31.6 GB; this one's process held up to 24.9 GB resident
  while the machine, with the other runs, used up to 15 GB of swap. So the pending row
  ``rtu_top:lvs`` is removed. The lane is traced to its pins and not
  checked inside, as sign-off states.
- Gate-level simulation and power (``gatesim,power,ir -j 3``): PASS gatesim
  (24 of 24) and power (4 of 4).
- Timing (``parasitics,corners,slack,electrical,sdc,constrained,exceptions
  -j 6``, 4,205 s): PASS parasitics (3 of 3) and corners (11 of 11).
  Slack is open at setup -89.6 ps at SS in the functional mode
  (``shell_valid`` into ``u_shell_loader.load_data[14]``, 95 of 21,561
  endpoints, -1.77 ns in all; the shift mode meets setup) and hold -28.9 ps
  at FF (69 endpoints) and -17.8 ps at TT (16) in both modes, while SS meets
  hold; the worst hold is ``u_ray_store.tmin[5][10]`` into
  ``u_bcast.bcast_tmin[10]``. Electrical is open at 2 pins over the slew
  limit at SS (``place32579/A`` 355 ps, ``place32814/A`` 325 ps) and 1 at TT
  and FF; capacitance passes.

Against top-16, top-17 trades setup (-89.6 against -31.7 ps, though over
fewer endpoints and less TNS: -1.77 against -2.90 ns) and hold (-28.9
against -5.0 ps) for slew (2 pins against 23) and a clean detailed route.
The setup limiter moved from the ray port to the shell port, whose
loader has the same structure as the intake had; the hold misses are the
inputs that the trim left short.

Own checks on top-17: the outline check passes; SLVT is 9.4% of the top's
own cells (5,504 of 58,699) and 14.6% of the block (196,040 of
1,347,295), with the lanes at 14.8%; the scan flush passes with 7,684 scan
flops of the hub on two chains and the lanes' chains as segments of the
other four (10 reset-synchronizer flops exempt).
