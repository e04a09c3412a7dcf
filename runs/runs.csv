run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
lane-1,2026-12-19,f7a7400-dirty,rtu_lane,synth,,,,,,10805.1,93350,first RTL; ABC speed script; 6202 flops 45 ICGs 6371 buffers
lane-1,2026-12-19,f7a7400-dirty,rtu_lane,detail_place,-0.1927,-229.4,-0.0007,,,11328,,ideal clocks; hold at FF; 48% of core
top-1,2026-12-19,f7a7400-dirty,rtu_top,synth,,,,,,4598.4,31938,lane as black box; ABC speed script; 8239 flops 134 ICGs
lane-2,2026-12-20,a4dbe15,rtu_lane,synth,,,,,,10542.5,89923,ABC speed script; 6625 flops 50 ICGs 6162 buffers
lane-2,2026-12-20,a4dbe15,rtu_lane,detail_place,-0.0981,-134.6,0.0011,,,11123,,ideal clocks; hold at FF; 48% of core
lane-3,2026-12-20,a4dbe15,rtu_lane,synth,,,,,,10831.0,100050,ABC area script; 6625 flops 50 ICGs 3837 buffers; 13.9% SLVT
lane-3,2026-12-20,a4dbe15,rtu_lane,scan_stitch,,,,,,11139.8,99499,global placement; early sign-off PARTIAL with 5 passed; check_floorplan 15 passed
lane-3,2026-12-20,a4dbe15,rtu_lane,detail_place,-0.0307,-4.4247,0.0043,,,11557,102092,ideal clocks; hold at FF; 49% of core; 578 failing endpoints
top-3,2026-12-20,a4dbe15-dirty,rtu_top,synth,,,,,,4761.0,33458,lane as black box; ABC area script; 16 lanes; 8265 flops 137 ICGs; early sdc FAIL on scan and shift port budgets
top-4,2026-12-20,4dfccf8-dirty,rtu_top,synth,,,,,,4459.2,31809,lane as black box; 12 lanes; ABC area script; 7599 flops 121 ICGs 1535 buffers
lane-4,2026-12-20,4dfccf8-dirty,rtu_lane,synth,,,,,,11056.3,100933,ABC area script; 7426 flops 52 ICGs 3810 buffers
lane-4,2026-12-20,4dfccf8-dirty,rtu_lane,scan_stitch,,,,,,11425.7,,make ci-lane in 12 min; early sign-off PARTIAL with 5 passed; check_floorplan 15 passed
lane-5,2026-12-20,4dfccf8-dirty,rtu_lane,synth,,,,,,10940.0,100086,ABC area script; 7160 flops 54 ICGs 3756 buffers
lane-5,2026-12-20,4dfccf8-dirty,rtu_lane,detail_place,-0.0295,-7.026,0.0002,,,11676,101974,ideal clocks; hold at FF; 49% of core; 701 failing endpoints; no slew or cap violation
top-4,2026-12-20,4dfccf8-dirty,rtu_top,place,-0.0845,-0.4202,,,,293540,,"12 lanes in 16 slots of the 6 x 4 grid; lane abstract from lane-5 detailed placement; worst paths cand_data flops pulled toward the south pins, then broadcast to lane 11 (-55.8 ps)"
lane-6,2026-12-20,3fe388b,rtu_lane,detail_place,-0.0345,-12.6,,,,11713,92657,"lane RTL with three more face stages; ABC speed script; ideal clocks; hold positive; remaining violators each hold one arithmetic unit, the binary32 subtract worst"
lane-6,2026-12-20,3fe388b,rtu_lane,cts,-0.0592,-5.394,0.0097,,,12498,107335,stall to clock-gate enables -59.2 ps on 230 endpoints (gates clocked 160 ps before the registers' mean); registers -24.9 ps; 52% of core
lane-7,2026-12-20,abf12fd-dirty,rtu_lane,synth,,,,,,10874.3,99414,ABC area script; 7160 flops 55 ICGs; Icarus-ready divider and square root
lane-7,2026-12-20,abf12fd-dirty,rtu_lane,detail_place,-0.0188,-2.038,-0.0036,,,11634,,core sized with 5% growth (was 20%); stall input delay 0.45 ns; setup margin 10 ps in placement repair; ideal clocks; 56% of core
lane-7,2026-12-20,abf12fd-dirty,rtu_lane,cts,-0.0028,-0.0158,0.0097,,,12442,,hold repaired at both corners with a 10 ps margin (3922 endpoints); 60% of core
top-5,2026-12-20,034e91c,rtu_top,place,-0.0548,-0.4512,,,,260233,,"hub in column 2 of rows 0 and 1; lane 135.2 x 156.1 um from lane-7's abstract and early views (placed, ideal clocks); outline 867.7 x 667.4 um; worst path the candidate register's lookup chain from the issue position"
top-6,2026-12-20,e34f416,rtu_top,place,-0.0474,-0.6589,,,,260161,,issue head keys registered a cycle ahead; worst path now cand_ready (427 ps in) to the next-key register
lane-7,2026-12-20,abf12fd,rtu_lane,global_route,-0.1016,-40.30,0.0054,0,,12520,,parasitics from the global routes; hold repaired with a 10 ps margin; no setup repair at this stage
lane-7,2026-12-20,034e91c,rtu_lane,detail_route,-0.0805,-3.981,0.0022,,0,12520,,10 threads; 12637 then 1819 1336 58 8 7 7 0 violations; 6150 s; extracted parasitics (OpenRCX)
lane-7,2026-12-20,c91da40,rtu_lane,eco,-0.0074,-0.0343,-0.0017,,0,12520,,threshold swap in six rounds: 2613 cells to SLVT; routing untouched
top-7,2026-12-20,cfdaf3b,rtu_top,place,-0.0357,-0.1362,,,,260089,,"issue unit with cand_ready selecting prepared next states; lane views from lane-7 after global route (tree built, placement parasitics)"
lane-7,2026-12-20,10ef300,rtu_lane,signoff,-0.0074,-0.0343,-0.0011,,0,12445,99414,signoff run 2 with --record: routing lvs drc gatesim mutants power ir pass; slack electrical rtl fail; size open; 27.1 mW at TT on the workload
lane-8,2026-12-20,4ae8b84,rtu_lane,synth,,,,,,10874.3,99414,same netlist as lane-7; flow with the chain-output buffers and the hold-aware ECO
lane-8,2026-12-20,c921f6b,rtu_lane,detail_place,-0.0188,-2.038,-0.0036,,,11634,,identical to lane-7
lane-8,2026-12-20,c921f6b,rtu_lane,cts,-0.0028,-0.0158,0.0097,,,12442,,identical to lane-7
lane-8,2026-12-20,c921f6b,rtu_lane,global_route,-0.1016,-40.30,0.007,0,,12520,,identical to lane-7
lane-8,2026-12-20,c921f6b,rtu_lane,detail_route,-0.0861,-4.400,,,0,12520,,10 threads; 19156 2095 1527 91 4 4 0 violations; 5551 s; extracted parasitics
lane-8,2026-12-20,c921f6b,rtu_lane,eco,-0.0140,-0.0908,0.0030,,0,12520,,threshold swap in ten rounds: 2526 cells to SLVT; 23 swaps undone for a 5 ps hold margin; 21 endpoints left within 5 ps
lane-8,2026-12-20,8cfbd6f,rtu_lane,signoff,-0.0140,-0.0908,0.0036,,0,12444,99414,signoff --record: 19 pass (routing lvs drc gatesim equiv clocks crossings); fail slack parasitics power ir (escaped chain-buffer names); open size rtl
lane-9,2026-12-20,10c84d5,rtu_lane,synth,,,,,,10869.6,99358,memories mapped word by word; core fixed at 134.136 x 154.980 um
lane-9,2026-12-20,10c84d5,rtu_lane,detail_place,-0.0476,-23.20,-0.0026,,,,,ideal clocks
lane-9,2026-12-20,10c84d5,rtu_lane,cts,-0.0021,-0.0224,0.0094,,,,,
lane-9,2026-12-20,10c84d5,rtu_lane,global_route,-0.0615,-46.74,0.0098,,,,,"detailed route killed twice (out of memory beside the sign-off run, then stopped for time)"
top-8,2026-12-20,10c84d5,rtu_top,place,-0.0465,-0.1118,,,,260227,,stall copied per lane; 118 clock-gate clones (at most 48 registers); counters on registered events; lane views from lane-8 after its tree
top-8,2026-12-20,8cfbd6f,rtu_top,cts,-0.1386,-36.66,-0.1657,,,260640,,hub registers 1.03 to 1.22 ns and lane pins 0.66 to 0.70 ns; repair_design then worst-path setup repair (-221.7 ps before); hold not repaired (6724 endpoints)
top-8,2026-12-20,8cfbd6f,rtu_top,global_route,,,,,,,,did not finish in over an hour: with overflow left the router dropped the clock nets' spacing rules one net at a time
top-8,2026-12-20,4dcaaf5,rtu_top,global_route,,,,39850,,,,trial of three congestion rounds on the tree without spacing rules: 4.5 minutes; M6 36439; horizontal overflow along the channel between rows 0 and 1
top-8,2026-12-20,4dcaaf5,rtu_top,global_route,,,,14622,,,,trial as above with M6 and M7 at full capacity: M6 13809; 4.9 minutes
lane-10,2026-12-20,de3774b,rtu_lane,detail_place,-0.0476,-23.20,-0.0026,,,11584,,make lane from the committed flow (lane-9's netlist and tile); identical to lane-9
lane-10,2026-12-20,de3774b,rtu_lane,cts,-0.0021,-0.0224,0.0094,,,12421,,identical to lane-9
lane-10,2026-12-20,de3774b,rtu_lane,global_route,-0.0615,-46.74,0.0098,,,12474,,identical to lane-9
lane-10,2026-12-20,de3774b,rtu_lane,detail_route,-0.0206,-1.998,,,0,12474,,10 threads alone in memory; 18638 1975 1234 25 4 4 0 violations; 5043 s; extracted parasitics
lane-10,2026-12-20,de3774b,rtu_lane,eco,0.0050,0.0,0.0028,,0,12474,,threshold swap in eight rounds: 2799 cells to SLVT; 9 swaps undone for hold; no endpoint left within 5 ps
top-9,2026-12-20,de3774b,rtu_top,place,0.0090,0.0,,,,260200,,lane-8 final views; M6 and M7 at full capacity in global routing; grid stacks with four cuts (pads unchanged)
top-9,2026-12-20,de3774b,rtu_top,cts,-0.1349,-13.00,-0.2184,,,260629,,clock balance: 323 BUFx4 on 222 leaf nets to within 20 ps of the median at SS; hold not repaired
top-9,2026-12-20,de3774b,rtu_top,global_route,,,,8767,,,,three-round trial of the stock router: M6 8246; the stock router with 50 rounds stopped after 80 minutes; CUGR 9031 in 1.5 minutes
top-10,2026-12-20,de3774b,rtu_top,cts,-0.1349,-13.00,-0.2184,,,260629,,as top-9 with M8 straps of 0.4 um; three-round trial of the stock router 10685 (M6 resource unchanged)
top-10,2026-12-20,de3774b,rtu_top,global_route,,,,9455,,,,CUGR in 3.5 minutes
top-10,2026-12-20,de3774b,rtu_top,detail_route,,,,,,,,stopped in pin access: no access point for scan_out[0] of six lanes placed half an M3 pitch off the tracks
top-11,2026-12-20,de3774b,rtu_top,place,-0.0545,-0.139,,,,260184,,lanes placed on their pins' tracks by place_macro (0.018 um east)
top-11,2026-12-20,de3774b,rtu_top,cts,-0.1462,-3.689,-0.1351,,,260594,,clock balance: 113 BUFx4 on 105 leaf nets; hold not repaired
top-11,2026-12-20,6063d65,rtu_top,global_route,,,,8960,,,,CUGR: 4341 nets with overflow; 185 s
top-11,2026-12-20,6063d65,rtu_top,detail_route,,,,,1899,,,two passes (14540 then 1899 violations); 3165 s on 12 threads; most along the channel between rows 0 and 1
top-11,2026-12-20,6063d65,rtu_top,eco,-1.6408,-666.8,-0.1509,,1899,,,extracted: -1.7210 before; 3205 cells to SLVT and 186 kept for hold; east-arm broadcast routed long on thin layers (slews to 2 ns)
top-11,2026-12-20,6063d65,rtu_top,final,-1.6408,-666.8,-0.1509,,1899,260594,,GDS and views written (views from lane-8's views); outline check fails its tiles item; SLVT top 18.9% block 14.9%
top-12,2026-12-21,7d99e35,rtu_top,place,-0.0129,-0.027,,,,260201,,step-grid floorplan 869.076 x 668.520 um; top synthesized with -nofsm
top-12,2026-12-21,7d99e35,rtu_top,cts,-0.1128,-38.10,-0.2017,,,260629,,clock balance at SS on placement parasitics
top-12,2026-12-21,a0c5bc8,rtu_top,global_route,-0.1492,-81.54,-0.1596,0,,260663,,stock router on lane stand-ins (M6 at full capacity); clock leaves balanced again on the routes (336 buffers); 349 s
top-12,2026-12-21,a0c5bc8,rtu_top,detail_route,,,,,4,,,11220 1384 878 69 31 31 4 (16 passes); 2999 s on 12 threads; 4 M6 spacings of load_data[255] to the notch obstruction
top-12,2026-12-21,a0c5bc8,rtu_top,eco,-0.1023,-0.969,-0.1492,,4,,,extracted: -0.1062 (TNS -10.15 ns) before; 1896 cells to SLVT and 108 kept for hold
top-12,2026-12-21,a0c5bc8,rtu_top,final,-0.1023,-0.969,-0.1492,,4,260663,,GDS and views written (views from lane-8's views); outline check passes; SLVT top 14.0% block 14.8%; scan flush passes
top-13,2026-12-21,bbb4e89,rtu_top,global_route,-0.1494,-83.49,-0.0775,0,,,,top-12's tree; hold chains: 5862 HB4xp67 at 3670 inputs in one round; 359 inputs left without setup slack; 534 s
top-13,2026-12-21,bbb4e89,rtu_top,detail_route,,,,,0,,,11663 1505 722 51 38 34 34 8 0; 3243 s on 12 threads
top-13,2026-12-21,bbb4e89,rtu_top,eco,-0.0659,-0.630,-0.0683,,0,,,extracted: -0.0796 (TNS -14.06 ns) before; 1518 cells to SLVT and 610 kept for hold
top-13,2026-12-21,bbb4e89,rtu_top,final,-0.0659,-0.630,-0.0683,,0,261262,,no GDS or views written this session; no sign-off run
top-13,2026-12-21,bbb4e89,rtu_top,signoff,,,,,,,,full run killed by the kernel at 43.8 GB while cutting DRC windows: pass lock design bench coverage size structure equiv gatesim mutants rtl crossings; --only runs: pass grid placement macros; routing killed at 41.2 GB and lvs at 31.6 GB
top-14,2026-12-21,8230880,rtu_top,place,-0.0111,-0.022,,,,260273,,on lane-10's views (the flow's default); top-13's floorplan; top-13's netlist
top-14,2026-12-21,8230880,rtu_top,cts,-0.1646,-27.18,-0.1505,,,,,worst: ray_valid to the clock gates of the ray intake's skid buffer
top-14,2026-12-21,8230880,rtu_top,global_route,-0.2034,-71.84,-0.0574,0,,261244,,with 9f82bbc's design-rule repair (566 slew violations: 216 resized and 72 buffers) and 8230880's hold fix (5050 HB4xp67 at 3507 inputs); 578 s; detailed route stopped for top-15
top-15,2026-12-21,9f82bbc,rtu_top,synth,,,,,,4750.8,34011,1006 registers behind ray_valid shell_valid cand_ready left ungated; 110 clock gates (120 before)
top-15,2026-12-21,9f82bbc,rtu_top,place,-0.0658,-0.151,,,,260489,,ideal clocks; on lane-10's views
top-15,2026-12-21,9f82bbc,rtu_top,cts,-0.0878,-27.17,-0.1680,,,,,worst: ray_valid to the skid buffer's multiplexers
top-15,2026-12-21,9f82bbc,rtu_top,global_route,-0.0861,-37.96,-0.0075,0,,261484,,515 slew violations repaired (192 resized and 91 buffers); hold chains at a cell input along each short path: 5608 HB4xp67 at 4042 inputs in three rounds; 740 s (with chains at register inputs only: -0.0732 and hold -0.0883 with 789 paths left)
top-15,2026-12-21,9f82bbc,rtu_top,detail_route,,,,,8,,,12009 1545 909 62 52 51 51 8 8 8 8 8 8; 3289 s on 12 threads; 8 markers of M6 spacing where shell_data[242] and [317] pass the notch obstruction
top-15,2026-12-21,9f82bbc,rtu_top,eco,-0.0364,-1.537,-0.0242,,8,,,extracted: -0.0847 (TNS -14.39 ns) before; 1711 cells to SLVT and 226 kept for hold
top-15,2026-12-21,9f82bbc,rtu_top,final,-0.0364,-1.537,-0.0242,,8,261484,,GDS and views written; outline check passes; SLVT top 12.7% block 14.7%
top-15,2026-12-21,9f82bbc,rtu_top,signoff,-0.0316,-0.7856,-0.0242,,,,,"--only run: pass size structure equiv rtl parasitics corners; slack open (setup 132 of 21546 endpoints; hold -24.2 ps SS, -19.5 TT, -21.2 FF, 145 to 344 endpoints); electrical fails (22 pins over the slew limit at SS, worst 366 ps; stale capacitance row); clocks not reported"
top-15,2026-12-21,9f82bbc,rtu_top,flat_timing,-0.0492,,-0.1034,,,,,"make flat-timing on this run's netlist and SPEF with lane-10's: broadcast -49.2 ps into lanes 8 and 9; hold -103.4 ps SS and -83.2 ps FF from lane 7's outputs into u_sort; skew 254.2 ps SS and 169.1 ps FF"
top-16,2026-12-21,e256c63,rtu_top,global_route,-0.0906,-37.99,-0.0072,0,,262351,,"top-15's tree; hold chains to 25 ps at both corners: 14112 HB4xp67 at 10163 inputs in three rounds (top-15: 5608); 715 s"
top-16,2026-12-21,e256c63,rtu_top,detail_route,,,,,4,,,"12320 1594 994 72 49 48 48 4 4 4 4 4 4 (16 passes); 4563 s on 10 threads; 4 markers of M6 spacing where shell_data[317] passes the notch obstruction"
top-16,2026-12-21,e256c63,rtu_top,eco,-0.0455,-6.678,-0.0067,,4,,,"extracted: -0.1146 (TNS -22.11 ns) before; 2077 cells to SLVT and 35 kept for hold; 315 endpoints left within 5 ps"
top-16,2026-12-21,e256c63,rtu_top,final,-0.0455,-6.678,-0.0067,,4,262351,,"outline check passes; SLVT top 11.5% block 14.6%"
top-16,2026-12-21,e256c63,rtu_top,signoff,-0.0317,-2.903,-0.0050,,,,,"--only parasitics,corners,slack,electrical: pass parasitics corners; slack open (setup 222 of 21546 endpoints; hold -3.6 ps SS 8 endpoints, -0.7 TT 1, -5.0 FF 4); electrical open (23 slew pins at SS, worst 391 ps); scan flush passes"
lane-11,2026-12-21,a50e1ab,rtu_lane,detail_place,-0.0476,-23.20,-0.0026,,,11584,,"make lane THREADS=10 on a new machine with an empty build folder (lane-10's flow and inputs, unchanged since de3774b); identical to lane-10"
lane-11,2026-12-21,a50e1ab,rtu_lane,cts,-0.0021,-0.0224,0.0094,,,12421,,identical to lane-10; 1734 s
lane-11,2026-12-21,a50e1ab,rtu_lane,global_route,-0.0615,-46.74,0.0098,,,12474,,identical to lane-10; 373 s
lane-11,2026-12-21,a50e1ab,rtu_lane,detail_route,,,,,0,12474,,"18638 1975 1234 25 4 4 0 violations as lane-10; 6077 s on 10 threads beside other runs (lane-10: 5043 s alone)"
lane-11,2026-12-21,a50e1ab,rtu_lane,eco,0.0050,0.0,0.0028,,0,12474,,threshold swap: 2799 cells to SLVT and 9 kept for hold as lane-10
top-17e,2026-12-21,6590f5b,rtu_top,place,-0.0548,-0.145,,,,260339,,"trial on views written from lane-11's global-route database without parasitics; worst cand_ready into lane_stall[0] and [1]"
top-17e,2026-12-21,6590f5b,rtu_top,cts,-0.0861,-5.725,-0.2032,,,260751,,"ray_valid into u_ray_intake.ray_ready, clocked 106 ps before the port budget's reference pin; 488 s on 5 threads"
top-17e,2026-12-21,6590f5b,rtu_top,global_route,-0.2520,-40.85,-0.0117,,,262405,,"slew margin 40%; shell_data into u_shell_loader.load_data behind hold chains legalized 33 um from their inputs; 15023 hold cells; 1489 s; with margin 25% (same tree): -0.2674 and -43.12 ns"
top-17e,2026-12-21,6590f5b,rtu_top,global_route,-0.2438,-30.31,-0.0117,,,262381,,"with trim_hold_chains as in 96a8ab4 but without its per-round legalization: 232 chain cells given back where setup failed"
top-17,2026-12-21,7072e87,rtu_top,place,-0.0533,-0.156,,,,260356,,"ideal clocks, SS; on lane-11's views; the top synthesized with the ray intake's new enables; 884 s on 12 threads"
top-17,2026-12-21,7072e87,rtu_top,cts,-0.1507,-23.74,-0.2746,,,260770,,"worst scan_out[4] in the functional mode (-150.7), then u_issue.stall into u_ray_intake.ray_out (-109.3); 295 balance buffers; 403 s"
top-17,2026-12-21,7072e87,rtu_top,global_route,-0.1166,-40.34,-0.0319,0,,262404,,"hold chains 14157 352 102 cells at 9825 265 73 inputs; 35 32 3 cells given back for setup; worst ray_valid into u_ray_intake.ray_ready; 1495 s on 12 threads"
top-17,2026-12-21,7072e87,rtu_top,detail_route,,,,,0,,,"12790 1613 946 49 28 25 0 violations (7 passes); 3521 s on 12 threads"
top-17,2026-12-21,7072e87,rtu_top,eco,-0.0921,-2.035,-0.0286,,0,,,"extracted: -0.1302 (TNS -8.93 ns) before; 1285 cells to SLVT for setup and 18 kept for hold; 958 slew drivers to SLVT; worst shell_valid into u_shell_loader.load_data; 1566 lane pins over 320 ps (up to 962 ps), 2 cell pins"
top-17,2026-12-21,7072e87,rtu_top,final,-0.0921,-2.035,-0.0286,,0,262404,,"filled, extracted, products written; 315 s"
top-17,2026-12-21,7072e87,rtu_top,signoff,-0.0896,-1.767,-0.0289,,0,,,"--only runs: pass size structure equiv rtl grid placement macros crossings gatesim power parasitics corners lvs (7 of 7, with a 40 GB swap file); slack open (setup 95 of 21561 endpoints, shell_valid into the loader; hold -28.9 ps FF 69 endpoints, -17.8 ps TT 16, SS meets); electrical open (2 slew pins at SS, worst 355 ps); outline, SLVT (top 9.4%, block 14.6%) and scan flush pass"
lane-12,2026-12-21,0759c56,rtu_lane,detail_route,,,,,0,12474,,"make lane THREADS=10 on a new machine with an empty build folder; every stage as lane-11 (place -47.6, tree -2.1, global route -61.5, router 18638 1975 1234 25 4 4 0); cts 730 s, global route 186 s, detail route 2052 s on a faster machine"
lane-12,2026-12-21,0759c56,rtu_lane,eco,0.0050,0.0,0.0028,,0,12474,,threshold swap: 2799 cells to SLVT and 9 kept for hold as lane-11
lane-12,2026-12-21,0759c56,rtu_lane,signoff,0.0050,,0.0001,,0,,,"full run, -j 3, 2,834 s: SIGNOFF OPEN, 26 checks pass (lvs, drc, routing, clocks, ir, gatesim, slack +5.0 ps setup and +0.085 ps hold, electrical, power 27.1 mW); size open at 95,539 cells against 81,000"
top-18,2026-12-21,0759c56,rtu_top,synth,,,,,,4567.2,32174,the shell loader's load-bus registers no longer behind shell_valid (bb40ed0)
top-18,2026-12-21,0759c56,rtu_top,place,-0.0761,-0.223,,,,260385,,"ideal clocks, SS; the design held to a 320 ps slew limit; worst u_shell_loader.load_data into the bad-shell event register, then cand_ready into lane_stall[0] and [1]; 345 s on 12 threads"
top-18,2026-12-21,0759c56,rtu_top,cts,-0.0884,-4.726,-0.1827,,,260804,,worst u_issue.stall into the ray intake's head entry; 172 s
top-18,2026-12-21,0759c56,rtu_top,global_route,,,,0,,,,"stopped: OpenROAD crashed (signal 11, ORD-2018) at the first timing query after the first round of hold chains; tries in runs/top_route_18.rst"
top-18x,2026-12-22,0759c56,rtu_top,place,-0.0609,-0.131,,,,260274,,"top-18 without the design's slew limit (constraints of bb40ed0), to test whether it caused the crash; ideal clocks"
top-18x,2026-12-22,0759c56,rtu_top,cts,-0.1016,-1.233,-0.2209,,,260681,,worst ray_valid into u_ray_intake.ray_ready; 159 s
top-18x,2026-12-22,0759c56,rtu_top,global_route,,,,0,,,,"stopped by the same crash (signal 11) after the first round of hold chains; the slew limit is not the cause"
top-17r,2026-12-22,7072e87,rtu_top,global_route,-0.1166,-40.34,-0.0319,0,,,,"top-17 rebuilt to global route on this machine from commit 7072e87 (its RTL and flow) on lane-12's views: placement -53.27 ps and the hold rounds (14157 352 102 cells) as top-17, no crash; so the crash follows top-18's netlist"
top-19,2026-12-22,e9406cd,rtu_top,place,-0.0761,-0.223,,,,260385,,"as top-18 (RTL bb40ed0, constraints 0759c56); 354 s on 12 threads"
top-19,2026-12-22,e9406cd,rtu_top,cts,-0.0884,-4.726,-0.1827,,,,,"as top-18; 190 s"
top-19,2026-12-22,e9406cd,rtu_top,global_route,,,,0,,,,"global-route stage ends after the slew repair (5_0_global_route.odb); 673 s"
top-19,2026-12-22,e9406cd,rtu_top,hold,-0.2797,-21.99,-0.0156,0,,262418,,"hold stage in plan and apply sessions, no crash: rounds 13736 283 99 cells added, 0 295 90 26 given back; 13707 chain cells at 9520 inputs; worst u_shell_loader.load_data into far lanes' load_data pins; 1057 s"
top-19,2026-12-22,e9406cd,rtu_top,detail_route,,,,,2,,,"12125 1612 963 84 55 55 2 (15 passes): 2 M6 spacing markers at the notch corner, shell_data[37] against the notch obstruction; 1536 s on 10 threads"
top-19,2026-12-22,e9406cd,rtu_top,eco,-0.1469,-5.703,-0.0341,,2,,,"extracted -0.3194 (TNS -42.53 ns) before; 1973 cells to SLVT for setup, 35 kept for hold, 59 slew drivers to SLVT; worst load_data[249] (SDFHx1, 45 fF, 493 ps slew) into lane 3"
top-19,2026-12-22,e9406cd,rtu_top,final,-0.1469,-5.706,-0.0341,,2,262418,,"filled, extracted, products and views written; 149 pins over the slew limit (load-bus register outputs and their loads); 182 s"
top-19,2026-12-22,e9406cd,rtu_top,signoff,-0.1469,-5.881,-0.0298,,2,,,"--only runs (build/so19): pass size structure equiv rtl placement macros grid crossings gatesim power (341.56 mW) parasitics corners lvs (7 of 7) sdc constrained exceptions; slack open (setup 134 of 21569 endpoints, 117 the load bus into lane pins; hold -29.8 ps FF 35 endpoints, -22.5 TT, -18.1 SS); electrical fails (149 slew pins at SS, 1 capacitance pin); ir fails (VDD 15.08%, VSS 4.95%); routing open (1 M6 spacing violation at the notch, 5 of 6 items); clocks fails (port skew 138 ps at SS, clock slew 184.7 ps at TT); drc not run"
top-19e,2026-12-22,not kept,rtu_top,final,-0.1509,-1.805,-0.0256,,2,262437,,"placed ECO after top-19's ECO in a folder of its own: 42 registers to x4 and 187 hold cells, 475 nets routed again (2283 s on 4 threads); the final swap script turned the x4 flops back to x1 and the flops had moved from their inputs (shell_data[245] into load_data[245]); 203 slew pins; scripts not kept"
lane-13,2026-12-22,not kept,rtu_lane,detail_place,-0.0262,-5.121,-0.0013,,,11632,,"port buffers on the free sites nearest their pins (532), FIRM during global placement; make lane THREADS=10"
lane-13,2026-12-22,not kept,rtu_lane,cts,-0.0193,-0.143,0.0098,,,,,"584 s; tree-stage view: data pins at most 3.5 fF"
lane-13,2026-12-22,not kept,rtu_lane,global_route,,,,,,,,"stopped: GRT-0232 routing congestion too high; change taken out"
top-20t,2026-12-22,3c7d538 + balance trial,rtu_top,place,-0.0509,-0.123,,,,260254,,"trial on lane-13's tree-stage views; grid halo 0.40; 302 s"
top-20t,2026-12-22,3c7d538 + balance trial,rtu_top,cts,-0.0791,-9.548,-0.2184,,,,,"balance to the 90th percentile (not kept), 725 buffers; 175 s"
top-20t,2026-12-22,3c7d538 + balance trial,rtu_top,hold,-0.2798,-28.42,0.0004,,,,,"GRT 660 s (1139 balance buffers); hold stage 1029 s, 14955 chain cells at 10013 inputs; worst the load bus into lanes 2 3 10 11"
lane-14,2026-12-22,df79f47,rtu_lane,final,0.0050,0.0,0.0028,,0,,,"same figures as lane-12 at every stage; tree -2.1 ps; GRT -61.5 ps; DRT 0 violations in 2301 s (10 threads); sign-off OPEN 25 pass, size open"
top-21A,2026-12-22,df79f47 (trial),rtu_top,place,-0.0616,-0.123,,,,,,"trial on lane-14's tree-stage views; SDF* barred (flow of df79f47); 3 threads"
top-21B,2026-12-22,trial,rtu_top,place,-0.0278,-0.101,,,,,,"as A with SDFHx1-x4 resizable; 60 flops resized"
top-21B,2026-12-22,trial,rtu_top,cts,-0.1197,-14.0,-0.2299,,,,,"lane_stall copies clocked 1045-1217 ps at SS against leaves near 940 ps"
top-21C,2026-12-22,trial,rtu_top,cts,-0.0928,-3.68,-0.1684,,,,,"B with the stall copies on their lanes' clock nets; 2 threads"
top-21D,2026-12-22,trial,rtu_top,cts,-0.1259,-14.49,-0.2300,,,,,"C with the first balance buffer at the driver's size; clock pins over 60 ps at SS 144 -> 35; 1632 gated sinks moved early by repair_timing"
top-21,2026-12-22,8c3f07c,rtu_top,place,-0.1079,-0.255,,,,260357,,"lane-14 views; 372 s (10 threads)"
top-21,2026-12-22,8c3f07c,rtu_top,cts,-0.0712,-6.462,-0.1157,,,,,"197 s; 12 stall copies on their lanes' clocks"
top-21,2026-12-22,8c3f07c,rtu_top,hold,-0.1458,-22.98,-0.0307,0,,262330,,"GRT 675 s, 59 balance buffers; hold stage 1132 s, 13317 chain cells at 9949 inputs, 161 refused"
top-21,2026-12-22,8c3f07c,rtu_top,route,,,,,0,,,"DRT 1464 s (12 threads), violations 12486 -> 0 in 9 passes"
top-21,2026-12-22,8c3f07c,rtu_top,eco,-0.0723,-0.377,-0.0212,,0,,,"1818 cells to SLVT for setup, 23 kept for hold, 19 slew drivers to SLVT"
top-21,2026-12-22,8c3f07c,rtu_top,signoff,-0.0723,-0.281,-0.0215,,,8213.0,32162,"slack: 12 setup endpoints at SS; hold at FF 28 endpoints; 44 slew pins at SS; IR VDD 5.03% VSS 4.95%; power 341.75 mW; LVS pass; DRC pass (1166 of 5829 windows)"
top-21E,2026-12-22,trial,rtu_top,global_route,-0.1005,-11.95,,0,,,,"top-21's tree with repair_timing after the GRT slew repair (-127.2 ps before); not kept"
top-21P,2026-12-22,trial,rtu_top,hold,-0.1393,-20.20,-0.0278,,,,,"probe on top-21's hold database: one pass of repair_design -slew_margin 40 after the chains, 251 slew violations fixed (43 resized, 287 buffers), 13 pins left after legalization; led to d84c0bf"
top-21F,2026-12-22,trial,rtu_top,cts,,,,,,,,"top-21's placement with -sink_clustering_max_diameter 40: 148 clock pins over 60 ps at SS against 57; not kept"
top-22,2026-12-22,d84c0bf,rtu_top,hold,-0.1570,-21.54,-0.0307,0,,262409,,"top-21's tree and global route; hold stage 1503 s: 13317 chain cells at 9949 inputs, 161 refused; slew repair after the chains: 251 then 43 nets, 0 chain cells changed, 5 slew pins left"
top-22,2026-12-22,d84c0bf,rtu_top,route,,,,,6,,,"DRT 1496 s (12 threads), violations 12411 -> 6 in 14 passes; the 6 are M6 spacing to the notch obstruction at x 434.5 um (load_data[258], shell_data[23])"
top-22,2026-12-22,d84c0bf,rtu_top,eco,-0.0262,-0.230,-0.0191,,6,,,"-192.8 ps before the swaps; 1770 cells to SLVT for setup, 24 kept for hold, 7 slew drivers to SLVT; 6 slew pins at SS in the final report"
top-22T,2026-12-22,trial,rtu_top,hold,-0.1009,-14.40,-0.0308,,,,,"top-22's hold database with repair_timing -setup by sizing only (no buffers) after the slew passes: 781 threshold swaps, 7 up-sizes, 3 chain cells changed; not kept, the ECO makes the same swaps after routing"
top-22,2026-12-22,d84c0bf,rtu_top,signoff,-0.0187,-0.077,-0.0196,,,8292.1,32162,"slack: 12 setup endpoints at SS; hold at FF 29 endpoints; 6 slew pins at SS; IR VDD 5.03% VSS 4.95%; power 341.88 mW; LVS pass; DRC pass (1166 of 5829 windows); routing fails on 3 M6 spacings at the notch"
top-23,2026-12-23,3c9e9dd,rtu_top,route,,,,,0,,,"top-22's hold database; M7 and M6 tracks within 72 nm plus a pitch of the notch's edge closed; DRT 1324 s (12 threads), violations 12425 -> 0 in 7 passes"
top-23,2026-12-23,3c9e9dd,rtu_top,eco,-0.0261,,-0.0190,,0,,,"threshold swaps: 1778 cells to SLVT for setup, 24 kept for hold, 7 slew drivers to SLVT (figures after the swaps, by the routed ECO's plan session)"
top-23A,2026-12-23,trial,rtu_top,eco_route,-0.0318,-0.275,-0.0053,,0,262420,,"first routed ECO, with the hold stage's planner: 10 cells sized, 110 hold cells, 241 nets rerouted; a hold cell at an input with room for part of a cell cost u_issue.head_key[6] 91.5 ps; the final stage re-applied the swap script over the resized cells; not kept"
top-23,2026-12-23,3c9e9dd,rtu_top,eco_route,-0.0251,-0.165,0.0100,,0,262421,,"routed ECO 850 s: 10 cells sized up (setup and slew), 118 hold cells at 118 inputs (361 paths within 10 ps), 260 nets rerouted, DRT 315 -> 0; final report: setup only on input ports (worst register path -0.5 ps), no slew pin over 320 ps at SS"
top-23,2026-12-23,3c9e9dd,rtu_top,signoff,-0.0047,-0.012,0.0084,,,8304.4,32162,"setup: 3 endpoints at SS, all from the input ray_valid; hold met at every corner; no slew pin over the limit; routing passes (no marker); LVS pass; DRC pass (1166 of 5829 windows); IR VDD 5.03% VSS 4.95%; power 341.89 mW; clocks: port skew 55.8 ps at TT, 48 clock pins over 60 ps"
lane-15,2026-12-23,4259fc4,rtu_lane,synth,,,,,,12242.4,108040,per-root axis of the face solver; 7924 flops; core 145.584 x 168.210 um with 10% growth
lane-15,2026-12-23,4259fc4,rtu_lane,detail_place,-0.0170,-2.50,-0.0017,,,,,ideal clocks; repair_timing 899 s (8 threads)
lane-15,2026-12-23,4259fc4,rtu_lane,cts,-0.0013,-0.0038,0.0097,,,,,1361 s
lane-15,2026-12-23,4259fc4,rtu_lane,global_route,-0.0966,-56.87,0.0096,,,,,770 s
lane-15,2026-12-23,4259fc4,rtu_lane,route,-0.1196,-10.72,,,0,,,"DRT 5848 s (8 threads), 0 violations; extracted, before the swaps"
lane-15,2026-12-23,4259fc4,rtu_lane,final,-0.0692,-0.886,0.0014,,0,14021,,"after 10 swap rounds; 28 endpoints from u_ctrl.ray_stage[1] through its enable tree to clock gates and u_buffer.active; 57.3% of the core"
top-24,2026-12-24,4259fc4,rtu_top,synth,,,,,,4599.5,32403,"per-root axis RTL; mapped with &dch (dch crashed ABC's map)"
top-24,2026-12-24,4259fc4,rtu_top,place,-0.0535,-66.5,,,,,,"lane-15's derated views; outline 939.276 x 722.520 um; 892 s (8 threads)"
top-24,2026-12-24,4259fc4,rtu_top,cts,-0.0953,-30.46,-0.1303,,,,,547 s
top-24,2026-12-24,4259fc4,rtu_top,global_route,,,,0,,,,"3187 s, mostly single-threaded repair_design on the global routes"
top-24,2026-12-24,9e60353+hold.tcl,rtu_top,hold,,,,0,,,,"4 rounds: 14,461 + 211 + 125 chain cells, 549 given back; stopped after an hour in the report step's incremental route"
lane-16,2026-12-24,50cf834,rtu_lane,synth,,,,,,12263.7,112375,a register copy of the transform select for each quarter of the active shell buffer; 7928 flops
lane-16,2026-12-24,50cf834,rtu_lane,detail_place,-0.0214,-2.03,-0.0012,,,,,ideal clocks; repair_timing 688 s (6 threads)
lane-16,2026-12-24,50cf834,rtu_lane,cts,-0.0018,-0.0118,0.0095,,,,,1482 s
lane-16,2026-12-24,50cf834,rtu_lane,global_route,-0.0631,-49.09,0.0061,,,,,802 s
lane-16,2026-12-24,50cf834,rtu_lane,route,-0.0415,-3.06,,,0,,,"DRT 8095 s (6 threads), 0 violations; extracted, before the swaps"
lane-16,2026-12-24,50cf834,rtu_lane,final,-0.0011,-0.0011,-0.0027,,0,14112,,"after 10 swap rounds (2870 cells to SLVT); sign-off: setup -1.1 ps, hold -1.2 ps, clock slew 61.4 ps on 2 pins; 57.6% of the core"
top-25,2026-12-24,1dd3f50,rtu_top,place,-0.0473,-0.202,,,,,,"lane-16's derated views; 1055 s (8 threads)"
top-25,2026-12-24,1dd3f50,rtu_top,cts,-0.1558,-34.15,-0.2603,,,,,"418 s; placement parasitics, before the clock balance"
top-25,2026-12-24,1dd3f50,rtu_top,global_route,,,,0,,,,"2489 s; hold stage running at the time of the record"
lane-17,2026-12-24,abd0688,rtu_lane,eco_route,,,,,,,,"routed ECO on lane-16: 10 size-ups and 709 hold cells planned; detailed routing still running at the time of the record (1274 violations after the first pass, 33 min on 8 threads)"
top-26t,2026-12-24,a12d971,rtu_top,place,-0.1041,-10.883,,,,314299,,"frozen outline, hub in column 2; views of lane-18's placement (no tree, no parasitics); 1340 s (4 threads)"
top-27t,2026-12-24,64e90fd,rtu_top,place,-0.0266,-0.177,,,,314239,,"frozen outline, hub in column 1; views of lane-18's placement (no tree, no parasitics); 4 threads"
lane-18,2026-12-24,a12d971,rtu_lane,detail_place,-0.0250,-7.649,0.0021,,,13081,,"tile of the frozen outline (162.216 x 155.520 um core); ideal clocks; 52% of core; 8 threads"
lane-18,2026-12-24,a12d971,rtu_lane,cts,-0.0063,-0.059,0.0099,,,14072,,"1536 s (10 threads)"
lane-18,2026-12-24,a12d971,rtu_lane,global_route,-0.0798,-54.92,0.0082,,,14182,,"847 s"
lane-18,2026-12-24,a12d971,rtu_lane,detail_route,-0.0641,-5.616,,,0,,,"6108 s, peak 31.5 GB; slack extracted before the swaps"
lane-18,2026-12-24,a12d971,rtu_lane,eco,-0.0263,-0.529,-0.0025,,,,,"3037 cells to SLVT; 45 misses from origin[87] and origin[55]"
lane-18,2026-12-24,fe36f31,rtu_lane,eco_route,,,,,,,,"launch-clock moves of origin[87] and origin[55], 15 size-ups, 5 hold cells; detailed routing stopped twice on DRT-1231 (u_buffer.shadow_low[265]/D), 319 and 400 violations left"
lane-18,2026-12-24,534bbe3,rtu_lane,eco_route,,,,,0,,,"whole lane routed again after the edits (ECO_REROUTE all): 15 size-ups, launch-clock moves of origin[87] and origin[55], 5 hold cells; 5557 s (12 threads), detailed routing 1 h 19 min, peak 32.6 GB; violations 21,255 after the first pass, 0 after the ninth"
lane-18,2026-12-24,534bbe3,rtu_lane,final,0.0011,0.0,0.0023,,0,14184,,"233 s; 56% of the core"
lane-18,2026-12-24,534bbe3,rtu_lane,signoff,0.0011,,0.0024,,,14100.2,108180,"23 passed; slack failed only on the two stale pending rows of lane-16 (removed); open: size, clocks (clock pin slew 89.1 ps at TT on u_ctrl.context_tmin[2][12], 1 of 7,928 pins); IR 0.234%; power 31.36 mW; clock skew 111 ps; utilization 56.2% and scan flush pass"
top-28t,2026-12-24,534bbe3,rtu_top,cts,-0.5373,-1460.4,-0.4935,,,,,"trial on views of lane-18's placement (clock pin max_clock_tree_path 856.1 ps): 573 delay buffers in the hub's tree, hub sinks at 1580 ps; 820 s (3 threads)"
top-28t,2026-12-24,534bbe3,rtu_top,global_route,,,,0,,,,"2403 s, 6.08% of resources; stopped at the hold stage"
top-28,2026-12-24,534bbe3,rtu_top,place,-0.0264,-0.142,,,,313997,,"lane-18's final derated views; frozen outline, hub in column 1; 1198 s (8 threads)"
top-28,2026-12-25,534bbe3,rtu_top,cts,-0.1405,-62.26,-0.1465,,,314475,,"474 s; lane tree delay 299.9 ps, hub sinks balanced to 990 ps"
top-28,2026-12-25,534bbe3,rtu_top,global_route,,,,0,,,,"2429 s; 6.28% of resources"
top-28,2026-12-25,534bbe3,rtu_top,hold,-0.1530,-83.85,-0.0271,0,,,,"4872 s: 14,472 chain cells at 9,436 inputs, 583 refused"
top-28,2026-12-25,534bbe3,rtu_top,detail_route,,,,,0,,,"4396 s (8 threads), peak 11.3 GB; violations 14,348 after the first pass, 0 after the eighth; the ECO stage was running when the session stopped"
top-28,2026-12-25,4b9a7a2,rtu_top,eco,-0.0425,-0.349,-0.0273,,,,,"2,764 cells to SLVT, 47 kept for hold, 15 slew drivers to SLVT; worst from bcast_origin[44] into lanes 10 and 11"
top-28,2026-12-25,4b9a7a2,rtu_top,eco_route,,,,,0,,,"12 setup and 8 slew size-ups, 32 clock drivers, 165 hold cells; 6143 s (8 threads): first apply stopped on DRT-1231 (u_shell_loader.shell_id[1][304]/SI), retry with 2,714 nets, violations 5,314 then 0 after the fifth pass, peak 15.5 GB"
top-28,2026-12-25,4b9a7a2,rtu_top,final,-0.0270,-0.198,0.0040,,0,316354,,"247 s; 55% of the core"
top-28,2026-12-25,4b9a7a2,rtu_top,signoff,-0.0287,-0.288,0.0079,,,8714.7,32391,"--only chains, DRC not run: setup 32 endpoints at SS (cand_ready into lane_stall[10]/[11], bcast_origin into lanes 10/11); hold met; slew 7 pins over 320 ps; LVS, routing, structure, equiv, rtl pass; gatesim 0 of 24 (bench assertion before reset), 24 of 24 after the bench change; IR VDD 4.69% VSS 5.08%; power 394.81 mW; clocks: port skew 55.6 ps at SS, 93 clock pins over 60 ps; levels failed on lane-18's run"
top-29p,2026-12-25,4b9a7a2,rtu_top,place,-0.1007,-3.601,,,,,,"trial: broadcast roots (400 cells) held at the lanes' minimax point in global placement (flow/pending/place_broadcast_roots.patch); 3 threads"
top-29q,2026-12-25,4b9a7a2,rtu_top,place,-0.0600,-4.103,,,,,,"trial: roots of bcast_ and load_ pins (1,004 cells) held; 3 threads"
lane-19,2026-12-25,4b9a7a2,rtu_lane,eco_route,,,,,0,,,"lane-18's plan plus 6 far-sink moves (u_ctrl.context_tmin/tmax); whole lane routed again: 7938 s (7 threads), detailed routing 1 h 54 min, peak 30.6 GB; violations 21,294 after the first pass, 0 after the ninth"
lane-19,2026-12-25,4b9a7a2,rtu_lane,final,-0.0001,-0.0001,-0.0007,,0,14184,,"210 s; sign-off --only slack: setup -0.07 ps on 1 endpoint"
lane-19,2026-12-25,4201a78,rtu_lane,final,0.0051,0.0,-0.0007,,0,14184,,"last swaps: 265 cells to SLVT (233 s), final 269 s"
lane-19,2026-12-25,4201a78,rtu_lane,signoff,0.0051,,0.0001,,,14100.2,108180,"25 passed, open: size; clocks pass (pin slew at most 53.3 ps); IR 0.236%; power 31.37 mW; clock skew 111.3 ps; port skew 29.8 ps"
clean-1,2026-12-26,0ce12a3,rtu_lane,detail_place,-0.0250,-7.649,0.0021,,,,,"make -j 2 signoff THREADS=12 from an empty build folder; synthesis to detailed placement about 900 s"
clean-1,2026-12-26,0ce12a3,rtu_lane,cts,-0.0063,-0.059,0.0099,,,,,"693 s"
clean-1,2026-12-26,0ce12a3,rtu_lane,global_route,-0.0798,-54.92,0.0082,,,,,"623 s"
clean-1,2026-12-26,0ce12a3,rtu_lane,detail_route,,,,,0,,,"2277 s"
clean-1,2026-12-26,0ce12a3,rtu_lane,eco,-0.0263,-0.529,-0.0025,,,,,"103 s; 3037 cells to SLVT, 15 kept for hold"
clean-1,2026-12-26,0ce12a3,rtu_lane,eco_route,,,,,0,,,"2556 s; 15 cells sized, 5 hold cells, whole lane routed again"
clean-1,2026-12-26,0ce12a3,rtu_lane,final,0.0051,0.0,-0.0007,,0,,,"last swaps 94 s (265 cells to SLVT), final 94 s"
clean-1,2026-12-26,0ce12a3,rtu_lane,signoff,0.0051,,0.0001,,,14100.2,108177,"OPEN, 26 passed, open: size; figures equal lane-19's; record passes"
clean-1,2026-12-26,0ce12a3,rtu_top,place,-0.0378,-0.149,,,,313994,,"on clean-1's lane views; 648 s"
clean-1,2026-12-26,0ce12a3,rtu_top,cts,-0.1534,-63.55,-0.1454,,,314505,,"216 s"
clean-1,2026-12-26,0ce12a3,rtu_top,global_route,,,,0,,,,"1819 s; 6.25% of resources"
clean-1,2026-12-26,0ce12a3,rtu_top,hold,,,,98,,,,"stopped after 3450 s: chains of 14424, 148 and 197 cells; the report step's route overflowed by 98 (M4 16, M6 82) at lane 4's west edge, x 9.1-14.8 um, y 240-286 um (GRT-0116)"
top-30,2026-12-26,aea4cfd,rtu_top,place,-0.0302,-0.355,,,,314006,,"on lane-19's views; west margin blocked between its end cells; 583 s"
top-30,2026-12-26,aea4cfd,rtu_top,cts,-0.1087,-32.26,-0.1365,,,314531,,"171 s; before repair"
top-30,2026-12-26,aea4cfd,rtu_top,global_route,,,,0,,,,"1788 s; 6.22% of resources; 1294 buffers in 803 nets for slew"
top-30,2026-12-26,aea4cfd,rtu_top,hold,-0.0930,-37.92,-0.0210,0,,,,"1201 s; chains of 14333, 270 and 115 cells, 421 given back for setup; 14297 cells at 9507 inputs, 417 inputs refused; report route 6.36%, no overflow"
top-30,2026-12-26,aea4cfd,rtu_top,detail_route,,,,,0,,,"1332 s; violations after each pass 13727, 1700, 1098, 63, 24, 24, 0"
top-30,2026-12-26,aea4cfd,rtu_top,eco,-0.0834,-1.940,-0.0146,,,,,"1746 cells to SLVT, 46 kept for hold, 6 drivers to SLVT for slew; worst paths from cand_ready into lane_stall[10] and [11] (-83.4, -79.7 ps) and u_issue.cand_data"
top-30,2026-12-26,aea4cfd,rtu_top,eco_route,,,,,0,,,"995 s; 38 cells sized, 92 hold cells, 1807 nets routed again"
top-30,2026-12-26,aea4cfd,rtu_top,final,-0.0861,-0.323,0.0001,,0,316348,,"last swaps 62 s (20 cells to SLVT, 14 kept for hold), final 128 s; flow's timing"
top-30,2026-12-26,aea4cfd,rtu_top,signoff,-0.0684,-0.194,0.0013,,,,32391,"--only runs under build/so30; OPEN slack (cand_ready into lane_stall[10], [11], [2], [3]), electrical (SE slew of 6 clock-gate clones, 621.0 ps), clocks (port skew 77.8 ps at SS, clock pin slew 156.4 ps on 86 pins), ir (VDD 4.70%, VSS 5.08%), levels; PASS lvs, routing, gatesim, power 394.88 mW, bench, mutants, coverage, structure, equiv and the rest; drc stopped after 92 of 1166 windows (-j 1), not judged"
top-30,2026-12-26,769be07,rtu_top,flat_timing,-0.0452,,-0.0816,,,,,"OPEN on its five listed items: skew 216.9 ps SS / 133.0 ps FF, broadcast setup -27.7 ps, load bus setup -27.2 ps, whole design setup -45.2 ps, hold -81.6 ps SS / -68.1 ps FF"
