Lane-12 and top-18: the shell loader, a slew limit for lane pins, and a timer crash
=====================================================================================

The machine was new and the build folder empty, so both levels were built
again. The top carries the shell loader's change (commit bb40ed0), which
takes ``shell_valid`` out of the load bus's data enables after top-17's
sign-off missed setup there by 89.6 ps.

Lane-12
-------

``make lane THREADS=10`` rebuilt lane-11 with the same figures at every
stage (placement -47.6 ps, tree -2.1 ps, global route -61.5 ps, router
violations 18638 1975 1234 25 4 4 0, ECO +5.0 ps with 2,799 cells to SLVT
and 9 kept for hold). This machine is faster: the tree took 730 s (lane-11:
1,734 s), global route 186 s (373 s) and detailed route 2,052 s (6,077 s).

A full ``signoff run signoff/rtu_lane.toml -j 3`` (2,834 s,
``build/signoff/rtu_lane``) reads SIGNOFF OPEN with 26 checks passed,
among them lvs, drc, routing, clocks, ir, gatesim, electrical and slack
(setup +5.0 ps, hold +0.085 ps), and power 27.1 mW at TT on the workload.
Size is open at 95,539 cells against 81,000 (lane-10's run counted
95,640 on the same netlist).

Top-18: what changed
--------------------

- RTL (commit bb40ed0): the shell loader's load-bus registers take the
  port whenever ``shell_ready`` is high. The top's own logic synthesizes
  to 32,174 cells and 4,567.2 um2 (top-17: 32,708 and 4,599.2 um2).
  Function sign-off at the top passes (bench 16 of 16, coverage, mutants
  with survivors 16 and 23 as before), and so does the early sign-off.
- Constraints (commit 0759c56): ``set_max_transition 320`` on the design,
  since the lanes' timing views carry no slew limit and top-17's flow
  extraction read 1,566 lane pins over 320 ps.
- Hold chains (commit 0759c56): an input that gave its chain back for
  setup is passed over, and the path takes its chain further up.

Top-18 with the slew limit
--------------------------

- Placement (345 s on 12 threads): -76.1 ps with ideal clocks (TNS
  -0.223 ns), against the -53 ps aim. The worst path runs from
  ``u_shell_loader.load_data[90]`` through the bad-shell check into the
  ``BAD_SHELLS`` event register ``u_ctrl_regs.counted[6]``, behind four
  wire buffers of about 100 ps each; then ``cand_ready`` into
  ``lane_stall[0]`` and ``[1]`` (-73.6 ps). Only these three endpoints
  fail.
- Clock tree (172 s): setup -88.4 ps (TNS -4.73 ns), hold -182.7 ps. The
  worst is ``u_issue.stall`` into the ray intake's head entry
  (``ray_out``) and its clock gates' clones (top-17: -150.7 ps).
- Global route: no overflow; the second clock balance put in 588 buffers
  on 296 nets and the slew repair found 486 violations and put in 695
  buffers on 462 nets. The next timing query after the first round of
  hold chains crashed OpenROAD (signal 11 in the required-time search,
  ``ORD-2018 Pin is not ITerm or BTerm or modITerm``).

We then ran the stage from ``4_cts.odb`` with marks around each step:

.. list-table::
   :header-rows: 1

   * - try
     - what differed
     - result
   * - A
     - the stage as committed
     - crash at the first slack query after round 1's chains (9,146 inputs
       for 18,300 paths) and their estimate
   * - B
     - ``set_thread_count 1`` before the hold rounds
     - the same crash, in the single-threaded visitor
   * - C
     - ``sta::network_changed_non_sdc`` after legalization and after the
       chains
     - the same crash
   * - D
     - the database written after the chains, read into a new session
     - the new session timed it without a crash, after a full global
       route too
   * - split
     - the hold rounds in a stage of their own on the saved database,
       the lanes swapped to their global-route stand-ins in that session,
       before or after the constraints, or read as stand-ins from the
       database
     - a crash at the first slack query of the first round, before any
       chain, each time (signal 11 in ``Sdc::isLeafPinClock`` within the
       required-time search)

Four of round 1's chains stood at lane 0's ``scan_in`` pins; leaving lane
pins out did not stop the crash either. A session that read the split
stage's database, routed it and queried the setup slack of every input
along the 9,202 hold paths within 25 ps did not crash, with the router in
incremental mode or not. We have not found the cause. The split flow was
not kept.

Top-18x is top-18 without the design's slew limit (the constraints of
commit bb40ed0), to test whether the limit's repair buffers at the lane
pins brought the crash on. Placement read -60.9 ps (TNS -0.131 ns), the
tree -101.6 ps (``ray_valid`` into ``u_ray_intake.ray_ready``) and hold
-220.9 ps, and the global-route stage crashed in the same way after its
first round of chains. So the limit is not the cause, and it stays in the
constraints.

Top-17 rebuilt
--------------

To tell the machine from the netlist, commit 7072e87 (top-17's RTL and
flow) was built on this machine on lane-12's views, in a folder of its
own, as far as global route. Every figure repeats top-17's: placement
-53.27 ps (TNS -0.156 ns), the hold rounds 14,157, 352 and 102 cells with
35, 32 and 3 given back, and global route -116.6 ps (TNS -40.34 ns) with
hold -31.9 ps. It did not crash. So the crash follows top-18's netlist,
not this machine or its tools. One clue: round 1 of top-18 found 18,300
hold paths within 25 ps against top-17's 9,865.

OpenROAD's own hold repair (``repair_timing -hold -hold_margin 25
-allow_setup_violations``) was also started on top-18's database after the
slew repair (written by the first stage of the split flow, which was not
kept), in a new session with the stand-ins read from the database.
It found 9,202 endpoints with hold violations (worst -157.3 ps,
``lane_stall[11]``'s scan input) and was still in its first iteration,
legalizing, without a crash, when it was stopped after about 40 minutes.
It is a possible way round the crash, at a cost in run time not yet known.

What is open
------------

- No routed top exists on the current RTL. The top's sign-off rows keep
  top-17's figures, and whether commit bb40ed0 closes the setup miss at
  the shell port is untried on a routed top.
- The crash needs a smaller reproduction, or a hold repair that avoids
  it. The databases of both tries were on this machine only.
- The top's DRC and routing checks (rows that start with ``tool:``) were
  not tried again, since there was no routed top to give them.
