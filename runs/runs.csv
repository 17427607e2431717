run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
03,e029021 with the working tree's rotator and scheduler,route,-93.4,-792.1,-12.0,0,207,11759.8,"macros on M3 tracks: 95 router violations at the index pins, 112 at the lane 4/5 pair; index macro gates 65 to 88 um from their macros"
04,3354c91,global route,2.9,0.0,10.0,,,10480.7,"global route stopped (GRT-0116): 2736 nets across x = 205 um against 2166 tracks with 0.25 held back; WNS and hold after the tree with estimated wires, area at placement"
05,3354c91,route,-33.2,-95.3,2.3,0,81,,"one site of padding in global placement: 81 router violations after 2 minutes, against 1065 without it"
05,3354c91,eco,1.2,0.0,-20.5,0,0,11867.3,"sign-off timing: func clean; shift and capture miss hold at the register port (-20.5 ps SS, -10.9 ps FF); 16 pins over the slew limit"
06,3354c91,eco,0.8,0.0,2.6,0,0,11875.7,"ECO round 3, sign-off figures: all slack items pass in func, shift and capture at SS, TT and FF; 18 pins over the slew limit; layout passes but for VSS drop 2.48 % against 2.4 %"
07,f7407f5,eco,-2.8,-2.8,9.1,0,0,11657.4,"sign-off figures: electrical passes; one func SS setup miss on lane_out_ready[4] to an egress entry; all hold met; layout checks not repeated"
08,6e80144,eco,-2.8,-2.8,9.1,0,0,11657.4,"first whole sign-off on build/final: 24 checks pass; slack (one port path), ir (VSS 2.47 %), structure and crossings (entries missing, since added and passing), record fail"
08b,cb0f987,eco,9.0,0.0,10.3,0,0,,"build/final2 (M5 macro pitch 1.08, ECO setup margin 15 ps): sign-off slack passes in every mode and corner, ir 2.12 %; the flow had estimated -13.5 ps"
09,cb0f987,eco,9.0,0.0,10.3,0,0,11618.6,"sign-off --only over the layout checks: slack and ir pass (2.12 %), electrical fails with 27 pins over slew; clocks, sdc, constrained, exceptions not run on this layout"
10,e119b75,eco,27.1,0.0,10.3,0,0,11620.5,"make signoff from a clean checkout with --record: SIGNOFF PASS, 28 checks passed; slew repair with scan_en free leaves 0 pins over (worst 308 ps at SS); drop 2.12 %"
11,21e657a,eco,27.1,0.0,10.3,0,0,11620.5,"bench run bist_fault (stuck read bit in every macro): --only design,bench,coverage,mutants,gatesim pass; mutants 29 of 30 and 18 of 20, lines 100 %, branches 99.0 %; layout of run 10"
12,1c09672,eco,27.1,0.0,10.3,0,0,11620.5,"make signoff from a clean checkout at the hand-off commit: SIGNOFF PASS, 29 checks passed, record within 2 % of run 10 (every figure equal); bad inputs of the shift drop and four-state checks fail as they must"
13,6bad25c,eco,26.3,0.0,10.7,0,0,11615.3,"ECO timed per mode and corner on extracted wires (margins 2/9 ps, slew 0%) on run 12's routed stage: sign-off slack and electrical pass; flow within 2 ps of sign-off for hold and 1 ps for binding setup"
14,1c09672,route,-30.6,,-19.4,0,,,"chains ordered by clock gate on run 12's netlist: scan hops between gates 5,306 to 441, but the tree read 116 ps of skew on global routes and the route stage added 4,301 hold buffers; 8,682 after the ECO (6.12%); dropped"
15,0f313a6,bench,,,,,,,"slideups claim only the registers they read: slide_group_cycles_far 34 to 32, mixed_8 33 to 32, latencies unchanged; sign-off bench, coverage (100 %, 99.0 %) and mutants (27 of 30, 19 of 20) pass; synthesis 62,688 cells"
16,de57853,eco,28.8,0.0,10.3,0,0,11867.4,"three builds of the new RTL: shift setup at SS missed by 57.7 and 49.9 ps on scan_phase (A, B), met with a 700 ps functional bound (C); hold buffers after route 8,131 / 7,921 / 6,845, final 9,291 / 9,302 / 7,956; C's figures are sign-off's of run 17, whose layout is C's"
17,17f7021,eco,28.8,0.0,10.3,0,0,11867.4,"release 1.0: make signoff --record from a clean checkout, SIGNOFF PASS, 28 checks passed, 31 figures recorded; then signoff --release on that checkout, SIGNOFF PASS, 29 checks with the record"
18,a190bb3,eco,28.8,0.0,11.3,0,0,11870.4,"serial mode ECO on release 1.0 rebuilt from its commit (DEF equal to run 17's): 19 cells and 4 delay cells, frozen 23 added / 0 moved / 0 removed / 0 resized / 114 nets rerouted; sign-off --only of 23 checks all pass; wakeup term 184.7 to 184.6 ps at SS"
19,b63b914,eco,28.8,0.0,11.3,0,0,11870.4,"release 1.1 (serial mode ECO on release 1.0): make signoff --record from a clean checkout, SIGNOFF PASS, 29 checks passed with frozen (23 added, 0 moved, removed or resized, 114 nets routed), 37 figures recorded; then signoff --release, SIGNOFF PASS, 30 checks with the record"
20,a28f21b,eco,4.0,0.0,9.3,0,0,11985.1,"release 1.2 builds from release 1.1's RTL with spares, decaps and a clock rule: A (own 3x spacing rule on M4 to M7 after repair) 13,734 hold buffers, 8.95%, over the limit; B (tree builder's rule on every level) 6.24% but a port register 49.5 ps from the mean after two ruled nets detoured; E (B with detoured nets routed again without the rule) 6.24%, 22.5 ps; flow figures of E, func setup at SS, hold at FF"
21,d5a00f8,eco,17.4,0.0,7.3,0,0,12047.6,"release 1.2: make signoff --record from a clean checkout, SIGNOFF PASS, 29 checks passed (frozen: ports, pins, pin order, outline unchanged against release 1.1 rebuilt from its commit); then signoff --release, SIGNOFF PASS, 30 checks with the record; DRC with seeds 2 to 7 passed, 219 of 297 windows drawn together; area with the 510 spare and tie cells"
22,7f701dd (builds from the working tree before it),eco,1.6,0.0,,0,0,12047.6,"release 1.3 ECO builds on release 1.2's routed layout, fifteen ECO stage runs judged on the flow's timing and the DEF comparison; build 8 (61 changed nets, 31 spares) went to the first release run; WNS is release 1.2's own path, hold not recorded; area unchanged (no cell changes)"
23,5ac5a10,eco,17.6,0.0,7.2,0,0,12047.6,"release 1.3 (metal-only ECO on release 1.2's routed layout): make signoff --record from a clean checkout, SIGNOFF PASS for release 1.2 (29 checks) and for aurillac_vpr-status (30 checks, frozen: 0 cells added, removed, moved or resized, 66 nets routed again; 4 faults caught); then signoff --release, SIGNOFF PASS, 31 checks with the record 39 of 39; 36 spares used; masks M1 to M6 and V1 to V5; DRC alone with nine seeds passed, 255 of 297 windows and all 20 with changed wire drawn; a first release run at 013ed73 failed electrical (port nets joined to logic)"
24,"6b12667 (build D, its RTL and flow; C2 from fb3f32a with POWER_STEERING=1)",eco,18.7,0.0,8.7,0,0,12183.6,"release 1.4 builds A to D2: C2 (macro clocks apart, delay cells for hold, power-priced placement) 85.63 mW with 29.98 mW of standard cells, hold cells 3.96%; D (with control-bank gates) 84.47 mW with 28.85 mW, hold cells 5.66%, project clock report 3 items failed; signoff run on each view: 30 checks passed, record failed on release 1.2 figures; not a release"
25,d285c58,mend,45.5,0.0,4.0,0,0,11939.3,"core reset and scan enable: access takes the core reset from rst_q, a_first_read waits six edges clear of reset, scan_en timed in capture (2.0 ns budget, +221 ps SS, +4.0 ps FF hold); one tree and route (E2, macro lead margin 15 ps), the ECO round rerun seven times (scan_en free in shift dropped, slew repair after setup repair and 20% under the limit, late port gates to their LVT twin, drivers sized from the round's slew reports), then a final mend stage; make signoff --record in the build checkout: SIGNOFF PASS, 30 checks, 84.40 mW, hold cells 3.99%; not a release"
