run,variant,netlist,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),global route overflow,router DRC,cell area (um2),utilization (%),timing source,record
layout-1,base,before the clock mux and reset fixes,GDS,-3721 (+8.4 without the APB mux paths),-260110,+1.6,0,0,55084,58.8,layout tool after extraction,base_layout.rst
layout-1,north,before the clock mux and reset fixes,GDS,-3726 (+0.8 without the APB mux paths),-260228,+2.4,0,0,55180,64.8,layout tool after extraction,base_layout.rst
signoff-slack-1,base,before the clock mux and reset fixes,GDS,-3719 (func SS),-150000 (41 endpoints),-5.3 (shift FF),0,0,55084,58.8,sign-off slack and electrical (clocks stopped),signoff_slack.rst
layout-2,base,with the clock mux and reset fixes,GDS,+16.2,0,+13.2,0,0,55436,59.2,layout tool after extraction,base_layout.rst
layout-2,north,with the clock mux and reset fixes,GDS,+6.3,0,+12.0,0,0,55512,65.2,layout tool after extraction,base_layout.rst
signoff-slack-2,base,with the clock mux and reset fixes,GDS,+23.0 (func SS),0,-18.9 (shift FF),0,0,55436,59.2,sign-off slack electrical and clocks,signoff_slack.rst
signoff-slack-3,base,with the clock mux and reset fixes and the shift repair,GDS,+23.0 (func SS),0,+13.1 (func and shift FF),0,0,55436,59.2,sign-off slack electrical and clocks,signoff_slack.rst
layout-3,base,after the reset scan bypass fix (78126 cells),GDS,+1.2,0,+13.3,0,0,55764,59.5,layout tool after extraction,base_layout.rst
layout-3,north,after the reset scan bypass fix (78126 cells),GDS,+10.5,0,+13.0,0,0,55531,65.2,layout tool after extraction,base_layout.rst
signoff-slack-north,north,with the clock mux and reset fixes and the shift repair (before the reset scan bypass fix),GDS,+13.6 (func SS),0,+12.9,0,0,55512,65.2,sign-off slack electrical and clocks,signoff_slack.rst
signoff-full-1,base,layout-2 (with the shift repair; before the reset scan bypass fix),GDS,+23.0 (func SS),0,+13.1,0,433 V1.S.3 (sign-off deck),55436,59.2,whole sign-off: FAIL on gatesim structure crossings ir drc record,signoff_full_base_1.rst
power-grid-1,base,after the reset scan bypass fix,GDS,+4.1,0,+12.2,0,0,55718,59.7,layout tool after extraction; sign-off ir grid power routing: PASS (IR 2.13% and 1.92%),power_grid.rst
power-grid-1,north,after the reset scan bypass fix,GDS,+5.4,0,+12.7,0,0,55531,65.5,layout tool after extraction,power_grid.rst
signoff-full-2,base,frozen RTL (a2ecbc0) with the capped supply vias and the reworked grid (208368c),GDS,+12.4 (func SS),0,+10.4 (FF),0,0 (sign-off deck; router 0),55335,59.5,whole sign-off: SIGNOFF PASS,signoff_full_base_2.rst
signoff-full-north-1,north,frozen RTL (a2ecbc0) with the capped supply vias and the reworked grid (208368c),GDS,+10.7 (func SS),0,+12.5,0,0 (sign-off deck; router 0),55171,65.2,whole sign-off: 28 passed; record not written (pending),signoff_full_north_1.rst
drc-caps-1,base,layout-3 global route rerouted in a scratch folder with the supply V1 caps,detail route,+1.2,0,+13.3,0,0 (router); V1.S.3 194 -> 0 on 73 windows,55764,59.5,layout tool and the kit's DRC deck on sampled windows,drc_via_caps.rst
release-2,base,frozen RTL (a2ecbc0) rebuilt from a clean clone of a89f359,GDS,+12.4 (func SS),0,+10.4 (FF),0,0 (sign-off deck; router 0),55335,59.5,whole sign-off: SIGNOFF PASS (record within 2%),signoff_release_2.rst
release-2,north,frozen RTL (a2ecbc0) rebuilt from a clean clone of a89f359,GDS,+10.7 (func SS),0,+12.5,0,0 (sign-off deck; router 0),55171,65.2,whole sign-off: SIGNOFF PASS (record written),signoff_release_2.rst
release-3,base,frozen RTL (a2ecbc0) rebuilt from a clean clone of the release commit 504df1a,GDS,+12.4 (func SS),0,+10.4 (FF),0,0 (sign-off deck; router 0),55335,59.5,whole sign-off at the release bars: SIGNOFF PASS (record within 2%),signoff_release_3.rst
release-3,north,frozen RTL (a2ecbc0) rebuilt from a clean clone of the release commit 504df1a,GDS,+10.7 (func SS),0,+12.5,0,0 (sign-off deck; router 0),55171,65.2,whole sign-off at the release bars: SIGNOFF PASS (record within 2%),signoff_release_3.rst
layout-11,base,macro clock gates (b223fb7) at medium synthesis effort (75867 cells),GDS,-11.2,-17.4,+13.1,not kept,0,55644,59.4,layout tool after extraction,macro_gating.rst
layout-11,north,macro clock gates (b223fb7) at medium synthesis effort (75867 cells),GDS,-5.8,-15.7,+12.9,not kept,0,55790,65.5,layout tool after extraction,macro_gating.rst
layout-12,base,same netlist; functional repair after the shift repair (ceb96b4),GDS,-3.6,-6.2,+13.1,not kept,0,not kept,not kept,layout tool after extraction,macro_gating.rst
layout-12,north,same netlist; functional repair after the shift repair (ceb96b4),GDS,-4.5,-15.0,+12.9,not kept,0,not kept,not kept,layout tool after extraction,macro_gating.rst
layout-13,base,high synthesis effort (73fffde; 75059 cells),GDS,-2.2,-8.2,+12.5,not kept,0,not kept,58.9,layout tool after extraction,macro_gating.rst
layout-13,north,high synthesis effort (73fffde; 75059 cells),GDS,+0.8,0,+12.9,not kept,0,not kept,64.7,layout tool after extraction,macro_gating.rst
layout-14,base,every trailing macro gate a level up,GDS,-3.2,-7.1,+12.1,not kept,0,not kept,not kept,layout tool after extraction,macro_gating.rst
layout-14,north,every trailing macro gate a level up,GDS,+3.9,0,+13.1,not kept,0,not kept,not kept,layout tool after extraction,macro_gating.rst
layout-16,base,hold margin 5 ps; super-low threshold cells in the last repair (dae4447),GDS,+0.7,0,+10.7,not kept,0,not kept,58.9,layout tool after extraction,macro_gating.rst
layout-16,north,hold margin 5 ps; super-low threshold cells in the last repair (dae4447),GDS,+1.1,0,+10.4,not kept,0,not kept,65.0,layout tool after extraction,macro_gating.rst
trial-a,north,layout-16 with gates up a level only past half a level (scratch tree),GDS,+5.1,0,+10.5,not kept,0,55018,65.0,layout tool after extraction,macro_gating.rst
trial-b,north,trial-a with the tree's skew bound 20 ps instead of 30 (scratch tree),GDS,+5.1,0,+10.5,not kept,0,55018,65.0,layout tool after extraction; same database as trial-a,macro_gating.rst
layout-17,base,scan chains stitched again by clock leaf; gates up a level only past half a level (da73ba2),GDS,+2.2,0,+12.6,2 tracks on 2 edges,0,54877,58.6,layout tool after extraction,macro_gating.rst
layout-17,north,scan chains stitched again by clock leaf; gates up a level only past half a level (da73ba2),GDS,+7.2,0,+11.2,24 tracks on 24 edges,0,54909,64.5,layout tool after extraction,macro_gating.rst
layout-18,base,scan enable tree built with 10% slew margin (a486a7d),GDS,+0.7,0,+12.0,1 track on 1 edge,0,54902,58.6,layout tool after extraction,macro_gating.rst
layout-18,north,scan enable tree built with 10% slew margin (a486a7d),GDS,+5.7,0,+9.7,3 tracks on 3 edges,0,54771,64.3,layout tool after extraction,macro_gating.rst
layout-19,base,scan enable tree repaired on the routed wires with scan_en freed (eef2c42; the release's layout inputs),GDS,+0.7,0,+12.0,1 track on 1 edge,0,54902,58.6,layout tool after extraction,macro_gating.rst
layout-19,north,scan enable tree repaired on the routed wires with scan_en freed (eef2c42; the release's layout inputs),GDS,+5.7,0,+9.7,3 tracks on 3 edges,0,54771,64.3,layout tool after extraction,macro_gating.rst
power-release-3,base,release 1.0 (504df1a) rebuilt in a separate folder for the power split,GDS,+4.1,0,+12.2,6 tracks on 6 edges,0,55718,59.7,layout tool after extraction; sign-off power and ir: PASS (348.16 mW; IR 2.13% and 1.92%),macro_gating.rst
power-release-3,north,release 1.0 (504df1a) rebuilt in a separate folder for the power split,GDS,+5.4,0,+12.7,2 tracks on 2 edges,0,55531,65.5,layout tool after extraction; sign-off power and ir: PASS (347.68 mW; IR 2.19% and 2.03%),macro_gating.rst
signoff-full-3,base,layout-19 (eef2c42; RTL b223fb7),GDS,+5.9 (func SS),0,+11.0 (FF),0,0 (sign-off deck; router 0),54518,58.6,whole sign-off with --record: SIGNOFF PASS (29 checks),macro_gating.rst
signoff-full-3,north,layout-19 (eef2c42; RTL b223fb7),GDS,+12.4 (func SS),0,+9.2 (FF),0,0 (sign-off deck; router 0),54411,64.3,whole sign-off with --record: 28 passed; faults refused one patch header (fixed in 0ed665f; faults alone then 19 of 19),macro_gating.rst
release-4,base,release commit candidate 347d1cb rebuilt from a clean clone,GDS,+0.7 (layout tool),0,+12.0,1 track on 1 edge,0,54902,58.6,whole sign-off at the release bars: stopped before its verdict; the checks that finished passed,signoff_release_4.rst
release-4,north,release commit candidate 347d1cb rebuilt from a clean clone,GDS,+5.7 (layout tool),0,+9.7,3 tracks on 3 edges,0,54771,64.3,whole sign-off at the release bars: stopped before its verdict; the checks that finished passed,signoff_release_4.rst
release-5,base,release commit dd0c692 of release 1.1 rebuilt from a clean clone,GDS,+5.9 (func SS),0,+11.0 (FF),1 track on 1 edge,0 (sign-off deck; router 0),54902,58.6,whole sign-off at the release bars: SIGNOFF PASS (record within 2%),signoff_release_5.rst
release-5,north,release commit dd0c692 of release 1.1 rebuilt from a clean clone,GDS,+12.4 (func SS),0,+9.2 (FF),3 tracks on 3 edges,0 (sign-off deck; router 0),54771,64.3,whole sign-off at the release bars: SIGNOFF PASS (record within 2%),signoff_release_5.rst
eco1-layout-1,base,functional ECO 1 on the release 1.1 layout (177ef0f; RTL patch 66fc7c4),GDS,+0.4,0,+12.0,none reported (incremental),0,54907,58.6,layout tool after extraction,eco1.rst
eco1-layout-1,north,functional ECO 1 on the release 1.1 layout (177ef0f; RTL patch 66fc7c4),GDS,+5.7,0,+9.7,none reported (incremental),0,54776,64.3,layout tool after extraction,eco1.rst
release-6,base,release 1.2 candidate 25101d5 rebuilt from a clean clone; layouts equal to eco1-layout-1,GDS,+0.4 (layout tool),0,+12.0,none reported (incremental),0,54907,58.6,sign-off refused to start: a release run does not write the record,eco1.rst
release-6,north,release 1.2 candidate 25101d5 rebuilt from a clean clone; layouts equal to eco1-layout-1,GDS,+5.7 (layout tool),0,+9.7,none reported (incremental),0,54776,64.3,sign-off refused to start: a release run does not write the record,eco1.rst
eco1-record-1,base,ECO layout of release-6 (25101d5),GDS,+5.9 (func SS),0,+11.0 (FF),none reported (incremental),0 (sign-off deck; router 0),54907,58.6,whole sign-off with --record: SIGNOFF PASS (30 checks),eco1.rst
eco1-record-1,north,ECO layout of release-6 (25101d5),GDS,+12.4 (func SS),0,+9.2 (FF),none reported (incremental),0 (sign-off deck; router 0),54776,64.3,whole sign-off with --record: SIGNOFF PASS (30 checks),eco1.rst
release-7,base,release commit 94bcf54 of release 1.2 rebuilt from a clean clone,GDS,+5.9 (func SS),0,+11.0 (FF),none reported (incremental),0 (sign-off deck; router 0),54907,58.6,whole sign-off at the release bars: SIGNOFF PASS (record 18 of 18),signoff_release_7.rst
release-7,north,release commit 94bcf54 of release 1.2 rebuilt from a clean clone,GDS,+12.4 (func SS),0,+9.2 (FF),none reported (incremental),0 (sign-off deck; router 0),54776,64.3,whole sign-off at the release bars: SIGNOFF PASS (record 18 of 18),signoff_release_7.rst
release-8,base,release commit e8e2957 of release 1.2 rebuilt from a clean clone,GDS,+5.9 (func SS),0,+11.0 (FF),none reported (incremental),0 (sign-off deck; router 0),54907,58.6,whole sign-off at the release bars: SIGNOFF PASS (record 18 of 18),signoff_release_8.rst
release-8,north,release commit e8e2957 of release 1.2 rebuilt from a clean clone,GDS,+12.4 (func SS),0,+9.2 (FF),none reported (incremental),0 (sign-off deck; router 0),54776,64.3,whole sign-off at the release bars: SIGNOFF PASS (record 18 of 18),signoff_release_8.rst
spares-layout-0,base,first spare placement by free rows and M1 and M2 pin access alone (uncommitted plan before 4dbcc53),tie route in the scratch session,+0.4 (layout tool; start),0,+12.0,none (162 tie nets only),"31 markers (23 shorts, 2 spacing, 6 end-of-line) at clusters whose flop and XOR M2 met start M2; north failed alike",,,router markers stopped the stage,spares.rst
spares-layout-1,base,release 1.2 layout with 48 clusters and 114 small spare groups (1338 cells; scripts of e32e855),GDS,+0.4 (layout tool),0,+12.0,none (162 tie nets only),0 (tie route and final check),55049,58.8,layout tool after extraction,spares.rst
spares-layout-1,north,release 1.2 layout with 42 clusters and 106 small spare groups (1202 cells; scripts of e32e855),GDS,+5.7 (layout tool),0,+9.7,none (148 tie nets only),0 (tie route and final check),54903,64.5,layout tool after extraction,spares.rst
spares-record-1,base,layout of spares-layout-1,GDS,+5.9 (func SS),0,+11.0 (FF),none (162 tie nets only),0 (sign-off deck; router 0),55049,58.8,whole sign-off with --record: FAIL on goals alone (nets_rerouted 162 counts the tie nets; pending tool row added after),spares.rst
spares-record-1,north,layout of spares-layout-1,GDS,+12.4 (func SS),0,+9.2 (FF),none (148 tie nets only),0 (sign-off deck; router 0),54903,64.5,whole sign-off with --record: OPEN on goals nets_rerouted (148 tie nets; pending tool row),spares.rst
spares-trial-1,base,spare layout of spares-layout-1 with a spare NAND2 on net7891 and spare_c11_sdfh_1 on clknet_leaf_137__5516_ (3 nets rerouted),GDS,+5.8 (func SS),0,+11.0 (FF),none (3 nets only),0 (sign-off deck; router 0),55049,58.8,"sign-off --only logic,timing,layout,decks: 22 passed (PARTIAL by design)",spares.rst
spares-tool-retry-1,base,layout of spares-layout-1,GDS,,,,,,55049,58.8,sign-off --only frozen under 1.6d: 7 of 7 items passed; nets_rerouted again 162 (the tie nets; pending tool row stays),spares.rst
release-9,base,release 1.3 candidate 05c9336 rebuilt from a clean clone; spare layout equal to spares-layout-1,GDS,+5.9 (func SS),0,+11.0 (FF),none (162 tie nets only),0 (sign-off deck; router 0),55049,58.8,"whole sign-off at the release bars: FAIL on goals alone (nets_rerouted 162, the new tie nets; pending tool row); 29 passed; own layout checks PASS",signoff_release_9.rst
release-9,north,release 1.3 candidate 05c9336 rebuilt from a clean clone; spare layout equal to spares-layout-1,GDS,+12.4 (func SS),0,+9.2 (FF),none (148 tie nets only),0 (sign-off deck; router 0),54903,64.5,"whole sign-off at the release bars: FAIL on goals alone (nets_rerouted 148, the new tie nets; pending tool row); 29 passed; own layout checks PASS",signoff_release_9.rst
spares-drc-2,base,layout of spares-layout-1,GDS,,,,,0 judged on seeds 43 47 53 59 61 67 71,55049,58.8,"sign-off --only drc, seven further seeds: PASS on each; with the default draw and seed 31, 144 of 162 groups lie whole in a drawn window",spares.rst
spares-drc-2,north,layout of spares-layout-1,GDS,,,,,0 judged on seeds 37 41 59 67 73,54903,64.5,"sign-off --only drc, five seeds: PASS on each; with the default draw, 128 of 148 groups lie whole in a drawn window",spares.rst
spares-trial-1,north,spare layout of spares-layout-1 with a spare NAND2 on gen_lane[0].u_lane._00805_ and spare_c08_sdfh_1 on clknet_leaf_163__5517_ (3 nets rerouted),GDS,+12.4 (func SS),0,+9.2 (FF),none (3 nets only),0 (sign-off deck; router 0),54903,64.5,"sign-off --only logic,timing,layout,decks at 05c9336: 22 passed (PARTIAL by design)",spares.rst
spares-drc-3,base,layout of spares-layout-1,GDS,,,,,0 judged on seeds 79 83 89,55049,58.8,"sign-off --only drc, three further seeds: PASS on each; with the earlier draws, 149 of 162 groups lie whole in a drawn window",spares.rst
spares-drc-3,north,layout of spares-layout-1,GDS,,,,,0 judged on seeds 43 47 53,54903,64.5,"sign-off --only drc, three further seeds: PASS on each; with the earlier draws, 139 of 148 groups lie whole in a drawn window",spares.rst
release-10,base,release 1.3 candidate b895b25 rebuilt from a clean clone; spare layout equal to spares-layout-1,GDS,+5.9 (func SS),0,+11.0 (FF),none (162 tie nets only),0 (sign-off deck; router 0),55049,58.8,"whole sign-off at the release bars (second base run in the same clone; the first lost its faults to a full disk): FAIL on goals alone (nets_rerouted 162, the new tie nets; pending tool row); 30 passed; own layout checks PASS",signoff_release_10.rst
release-10,north,release 1.3 candidate b895b25 rebuilt from a clean clone; spare layout equal to spares-layout-1,GDS,+12.4 (func SS),0,+9.2 (FF),none (148 tie nets only),0 (sign-off deck; router 0),54903,64.5,"whole sign-off at the release bars: FAIL on goals alone (nets_rerouted 148, the new tie nets; pending tool row); 30 passed; own layout checks PASS",signoff_release_10.rst
spares-tool-retry-2,base,layout of spares-layout-1,GDS,,,,,,55049,58.8,sign-off --only frozen under 1.6d at c577aba: 7 of 7 items passed; nets_rerouted again 162 (the tie nets; pending tool row stays),spares.rst
eco2-layout-1,base,patched RTL of release 1.4 (first RTL patch),GDS,+7.1,0,+11.4,,0,55194,59,layout tool after extraction,eco2.rst
eco2-layout-1,north,patched RTL of release 1.4 (first RTL patch),GDS,+0.5,0,+12.4,,0,55034,65,layout tool after extraction,eco2.rst
eco2-layout-2,base,owed logic in if/else form; spare planner margin 30 nm,GDS,+2.1,0,+11.0,,0,55102,59,"layout tool after extraction; sign-off logic, timing and layout groups (eco2-lt-1): equiv and rtl FAIL on u_read_ckpt.data[7]",eco2.rst
eco2-layout-2,north,owed logic in if/else form; spare planner margin 30 nm,GDS,+1.2,0,+11.7,,0,55055,65,"layout tool after extraction; eco2-lt-1: equiv and rtl FAIL on u_read_ckpt.data[18], clocks FAIL (port skew 56.7 ps)",eco2.rst
eco2-layout-3,base,restitch keeps functional loads on the last flop's buffers,GDS,+1.0,0,+11.2,,0,,59,"layout tool; eco2-record-1 stopped: 18 checks passed",eco2.rst
eco2-layout-3,north,restitch keeps functional loads on the last flop's buffers,GDS,+1.1,0,+12.1,,0,,65,"layout tool; eco2-record-1 stopped: 25 of 26 passed, clocks FAIL (port skew 54.3 ps)",eco2.rst
eco2-layout-4,base,chain ends at leaves nearest the mean arrival,final,-154.2,-154.2,+10.8,,0,,59,"layout tool: scan_in[0] to an APB register against the 900 ps crossing bound; stopped",eco2.rst
eco2-layout-5,base,no chain end on an APB register (a8de8d9),GDS,+8.2,0,+10.8,2 tracks on 2 edges,0,55307,59.0,layout tool after extraction (spare layout: utilization by own check),eco2.rst
eco2-layout-5,north,no chain end on an APB register (a8de8d9),GDS,+1.2,0,+11.6,1 track on 1 edge,0,55233,64.8,layout tool after extraction (spare layout: utilization by own check),eco2.rst
eco2-record-2,base,layout of eco2-layout-5,GDS,+13.9 (func SS),0,+10.1,,0 (sign-off deck; router 0),55307,59.0,"whole sign-off with --record: 28 passed; faults FAIL (5 ECO 2 faults undone by the copy being made again; mended 65bf574)",eco2.rst
eco2-record-2,north,layout of eco2-layout-5,GDS,+5.3 (func SS),0,+11.4,,0 (sign-off deck; router 0),55233,64.8,"whole sign-off with --record: 28 passed; faults FAIL (4 frozen-RTL faults not reaching the copy; mended 14499a3)",eco2.rst
release-11,north,release 1.4 candidate 65bf574 rebuilt from a clean clone; spare layout equal to eco2-layout-5,GDS,+5.3 (func SS),0,+11.4,,0 (sign-off deck; router 0),55233,64.8,"whole sign-off at the release bars: SIGNOFF PASS, 30 passed, faults 26 of 26; own layout checks PASS",signoff_release_11.rst
release-11,base,release 1.4 candidate 65bf574 rebuilt from a clean clone; spare layout equal to eco2-layout-5,GDS,+13.9 (func SS),0,+10.1,,0 (sign-off deck; router 0),55307,59.0,"whole sign-off at the release bars (second base run in the same clone; the first was killed for memory): SIGNOFF PASS, 30 passed, faults 26 of 26; own layout checks PASS",signoff_release_11.rst
spares-tool-retry-3,base,layout rebuilt at 6d4a779 in a clean clone (make VARIANT=base spares),GDS,,,,,,,,"sign-off --only frozen under 1.6d: 7 of 7 items passed; cells_added 1290, cells_moved 0, nets_rerouted again 162 (the tie nets; pending tool row stays)",spares.rst
release-13,base,release 1.4 at ff6ced7 rebuilt from a clean clone; spare layout equal to eco2-layout-5,GDS,+13.9 (func SS),0,+10.1,,0 (sign-off deck; router 0),55307,59.0,"whole sign-off at the release bars, floorplans one after the other: SIGNOFF PASS, 30 passed, faults 27 of 27",signoff_release_13.rst
release-13,north,release 1.4 at ff6ced7 rebuilt from a clean clone; spare layout equal to eco2-layout-5,GDS,+5.3 (func SS),0,+11.4,,0 (sign-off deck; router 0),55233,64.8,"whole sign-off at the release bars, floorplans one after the other: SIGNOFF PASS, 30 passed, faults 27 of 27",signoff_release_13.rst
release-12,north,release 1.4 candidate 992d4ad rebuilt from a clean clone; spare layout equal to eco2-layout-5,GDS,+5.3 (func SS),0,+11.4,,0 (sign-off deck; router 0),55233,64.8,"whole sign-off side by side: SIGNOFF FAIL, 29 passed, faults ERROR on two planted runs racing on one bench build (job server inherited); base killed for memory",signoff_release_12.rst
