run,date,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
r01_first_placement,2026-12-20,91b4f2646e88,6_dplace,-0.295,-0.295,-0.647,0.099,,1192607,73811,func-only SDC in repair; shift-mode rst_n bound at -1.584
r02_flow_sdc,2026-12-20,91b4f2646e88,6_dplace,-0.292,-0.292,-0.647,0.099,,1201390,74973,flow SDC with free test controls; shift-mode rst_n bound at +0.071
r03_pad_connections,2026-12-20,91b4f2646e88,6_dplace,-0.292,-0.292,-0.647,0.099,,1201390,74973,12 own pad connections; both supplies connected
r04_ci_faults,2026-12-20,91b4f2646e88,stopped before 5_gplace,,,,,,,,four planted faults each stop the flow with exit 1
r05_current_rtl,2026-12-20,43aa076ca0ba,6_dplace,0.011,0.000,-0.640,0.100,,1057066,66187,RTL after the estimator shrank; core 1816.8 um at 53.1%
r06_scan_and_clock_tree,2026-12-20,6e584fcffd65,7_cts,0.022,0.000,0.028,,,1151703,73982,16 chains by placement; trunk and balanced tree; core_clk insertion 3.36 ns late at slow
r07_global_route,2026-12-20,6e584fcffd65,8_grt,-0.136,-0.498,0.021,0,,,,no overflow; 4.36 m of wire; 2072 diodes and 65 jumpers
r09_first_signoff,2026-12-20,6e584fcffd65,signoff (stopped),-1.578,,-0.042,0,,,,core_clk WNS at slow without scan-in paths; layout older than RTL; port budgets against the mean
r10_current_rtl_attempt,2026-12-20,062bdfa368a8,8_grt (stopped),-5.055,-691.852,-0.326,,,,,wire capacitance x1.8 too pessimistic; repair at global route did not finish
r11_signoff,2026-12-20,6e584fcffd65,signoff of r08 layout,-1.578,,-1.180,0,0,,,router 0 markers; slack electrical clocks top_layer gatesim rtl fail; power and ir error
r12_frozen_rtl_layout,2026-12-20,4adf8ccb1aff,signoff of final (after 9_1_eco),-1.351,-5.474,0.038,0,4 rules,1171160,,routing and LVS open on two trunk nets (ECO dropped router patches); metal density M2-M5 over the core; FFT window 106.1 mW
r13_rc_correlation,2026-12-20,4adf8ccb1aff,grt-correlation on r12 9_route,-0.767,-2.668,,,,,,layer RC refitted to the sign-off extraction (WNS -1.421): 20 worst endpoints off by 0.495 ns mean and 1.466 ns max where r12 values gave 0.918 and 2.551
r14_metal_density,2026-12-20,4adf8ccb1aff,gds fill on r12 GDS,,,,,0 density windows,,,flow/fill_metal.py after the kit's fill: worst windows Metal2 31.1% Metal3 33.8% Metal4 35.2% Metal5 35.9% where r12 had 13.9 to 22.8%
r16_trunk_width,2026-12-20,4adf8ccb1aff,trunk access on r12 9_route,,,,,,,,22 of 205 trunk segments at minimum before and 2 after; no new router markers; every ruled net in one piece
r17_closure_layout,2026-12-20,688db5b6e6b2,signoff of final (after 9_1_eco),0.029,0.000,0.030,0,0,1166094,64163,global route +0.162 ns; ECO 79 cells; trunk nets whole; scan hold +0.054 ns; trunk width 4 of 183 segments at minimum
r18_trunk_clearing,2026-12-20,688db5b6e6b2,trunk clearing on r17 9_1_eco,,,,,,,,two blocking nets rerouted: 4 narrow stubs widened; core_clk_tap opened by the reroute and whole again when routed afresh; trunk width check pass (98 segments) and routing check opens pass
r19_closure_build,2026-12-20,688db5b6e6b2,signoff of final (after 9_1_eco),0.165,0.000,0.030,0,1,1167592,64134,50 um TopMetal1 straps and stub clearing; global route +0.281 ns; ECO 153 cells; ir stopped on a VSS source off its wire and one TM1.b notch; trunk width 1 stub
r20_repeat_build,2026-12-20,688db5b6e6b2,final (stopped in sign-off),,,,0,,,,clean clone at a263462 from an empty build folder: 8_grt 9_route and final odb byte-identical to r19
r22_closure_signoff,2026-12-21,688db5b6e6b2,signoff of final (after 9_1_eco),0.165,0.000,0.030,0,0,1167592,64134,SIGNOFF OPEN (routing top_layer tool row only); supply EM VSS rail ends at 119%; trunk width 1 of 172 segments; scan hold +0.043 ns
r21_trunk_neighbour_rule,2026-12-21,688db5b6e6b2,trunk clearing with a spacing rule on r19 9_1_eco (trial; not in the flow),,,,,,,,cleared stub widened but two trunk nets routed afresh and a new stub left narrow beside a clock leaf net: 1 narrow stub as in r19
r23_release_build,2026-12-21,688db5b6e6b2,signoff of final (make signoff from an empty build folder at 47c45be),0.207,0.000,0.032,0,0,1168455,64134,SIGNOFF FAIL (clocks: one pin 162.97 ps at typical; record: slack figures renewed in 07a9919; routing top_layer tool row open); supply EM pass at 74% worst; trunk width 1 of 174 segments; scan hold +0.041 ns; views read back within 0.00%
r23_release_run,2026-12-21,688db5b6e6b2,signoff --release of r23 final (clone at 07a9919),0.207,0.000,0.032,0,0,1168455,64134,SIGNOFF FAIL (routing top_layer tool row and clocks slew on one pin at typical: release bars allow no open item); record 21 of 21; views built and read back; 70 pads match the table
r24_eco_clock_leaf,2026-12-21,688db5b6e6b2,ECO and final on r23 9_route with clock leaf sizing (trial; 4 threads; no GDS),0.207,0.000,0.032,,,,,clock_leaf_5023447 upsized to buf_16: worst clock slew at typical 117.2 ps (r23 162.97); clocks slack electrical corners parasitics pass; trunk width 1 narrow stub as r23
r25_cut_off_build,2026-12-21,688db5b6e6b2,make signoff from an empty build folder at aa63854 (cut off in its sign-off),,,,,,,,ECO as r24 (clock_leaf_5023447 to buf_16; 212 cells; 431 nets); machine shut down during the whole sign-off; build folder and logs lost; clocks had failed only on a stale pending row
r26_metal4_estimate,2026-12-21,688db5b6e6b2,route with Metal4 estimate capacitance at 1.2 times the fit (trial; 4 threads; not in the flow),0.129,,,0,,,,extraction of 9_route; global estimate +0.235 ns; 19 of 20 worst endpoints within 0.1 ns (mean abs 0.064; r23 3 of 20 and 0.167)
r27_closure_build,2026-12-21,688db5b6e6b2,signoff of final (make signoff from an empty build folder at 30be82d),0.207,0.000,0.032,0,0,1168477,64134,SIGNOFF OPEN (routing top_layer tool row only); clock slew at typical 117.2 ps; supply EM pass at 73.5% worst; trunk width 1 of 174 segments; clock insertion 2.471 to 3.363 ns; scan hold +0.041 ns
r27_release_run,2026-12-21,688db5b6e6b2,signoff --release of r27 final (same clone at 30be82d),0.207,0.000,0.032,0,0,1168477,64134,SIGNOFF FAIL (routing top_layer tool row: release bars allow no open item); record 21 of 21; views read back within 0.00%; 70 pads match the table
r28_metal4_build,2026-12-21,688db5b6e6b2,signoff of final (make signoff from an empty build folder at 30be82d with the Metal4 estimate at 1.2 times; 4 threads; not on main),0.129,0.000,0.027,0,0,,64134,SIGNOFF FAIL (record: excepted endpoints 10964 against r27's 10958; routing top_layer tool row open); global estimate within 0.1 ns on 19 of 20 worst endpoints; clock slew 119.4 ps; trunk width 1 of 174; scan hold +0.047 ns
r31_trunk_build,2026-12-22,688db5b6e6b2,final (make gds from an empty build folder at b1077dc; signoff --only parasitics+slack and routing+lvs),0.087,0.000,0.021,,0,,64134,trunk drawn before the signal route: trunk width pass (33 segments); routing open on the top_layer tool row only; LVS pass; clock insertion 2.436 to 3.337 ns; clock nets detour round the FFT SRAM row
r32_clock_detour_build,2026-12-22,688db5b6e6b2,signoff of final (make gds from an empty build folder at 75c5f4b; record run; make signoff at 854802e),0.048,0.000,0.032,0,0,1165620,64134,SIGNOFF OPEN (routing top_layer tool row only); 40 clock nets routed again alone after global route; clock insertion 2.436 to 2.918 ns; trunk width 33 of 33; clock slew at typical 120.3 ps; supply EM 71.7%; scan hold +0.056 ns
r33_release_build,2026-12-22,688db5b6e6b2,signoff of final (make gds from an empty build folder at 70c68f9; record run; make signoff at 03ee15c),0.192,0.000,0.032,0,0,1165629,64134,SIGNOFF OPEN (routing top_layer tool row only); ECO setup margin 0.15 ns; own checks 5 of 5 with trunk width 33 of 33; clock insertion 2.436 to 2.918 ns; clock slew at typical 120.3 ps; supply EM 71.7%; scan hold +0.056 ns
r33_release_run,2026-12-22,688db5b6e6b2,signoff --release of r33 final (same clone at 03ee15c),0.192,0.000,0.032,0,0,1165629,64134,SIGNOFF FAIL (routing top_layer tool row: release bars allow no open item); record 21 of 21; views read back within 0.00%; 70 pads match the table
r34_spare_trial,2026-12-22,688db5b6e6b2,detailed route (make gds from an empty build folder at 87c580e; stopped),,,,0,,,64134,spare stage trial covering the globally placed cells only: 76 clusters; spare check on the clock tree database read 198.4 um from a cell above ibuf1 to the nearest cluster; replaced by r35
r35_spare_build,2026-12-22,688db5b6e6b2,signoff of final (make gds from an empty build folder at 266ca3f; record run; make signoff at 8658855),0.140,0.000,0.014,0,0,1186004,64134,SIGNOFF OPEN (routing top_layer tool row only); 76 spare clusters (1292 cells; 19857 um2; 1.70% of the other cells); own checks 6 of 6 with spare cells and trunk width 34 of 34; spare reach 143.6 um; spare access 988 of 988; clock insertion 2.418 to 2.915 ns; clock slew at typical 114.8 ps; supply EM 66.3%; scan hold +0.029 ns
r35_release_run,2026-12-22,688db5b6e6b2,signoff --release of r35 final (same clone at 477dbe6),0.140,0.000,0.014,0,0,1186004,64134,SIGNOFF FAIL (routing top_layer tool row: release bars allow no open item); record 21 of 21; views read back within 0.00%; 70 pads match the table
r36_truncation_cases,2026-12-23,688db5b6e6b2,host link unit bench and chip bench on the RTL of release 1.3 (no flow stage),,,,,,,,14 new unit cases: the 12 that expect a report get none and the 2 at c1 + 7 pass; chip bench 11 of 12 runs with reset_tail failing on bit 10 and TRUNC_COUNT 1 for 2
r36_truncation_fix,2026-12-23,fa739df66f2c,host link unit bench and chip bench on the RTL with the tracker following the packet until the output FIFO drains; signoff --only lock design bench,,,,,,,,14 of 14 unit cases and every other unit bench pass; chip bench 12 of 12 runs with reset_tail; SIGNOFF PARTIAL with lock design and bench passed; prx_host_tx 884 flip-flops in the unit synthesis (879 in release 1.3)
r36_tracker_mutants,2026-12-23,fa739df66f2c,host link unit bench on mutants of the tracker's new lines (no flow stage),,,,,,,,9 of 9 caught; the first run caught 8 of 9 until two cases put a reply's first write at c1 + 2 and c1 + 3
r37_base_rebuild,2026-12-23,688db5b6e6b2,make gds from an empty build folder at 6683c2b (base from rtl/ less the release 1.4 patch),0.140,0.000,0.014,0,0,1186004,64134,database DEF and netlists equal to r35 byte for byte; GDS without timestamps equal to r35 on every layer by the mask comparison; its checksums recorded for make base-check; stages reused from another folder at 36c5209 with nothing rebuilt
r38_eco_trials,2026-12-23,fa739df66f2c,metal-only revision trials on r35 final (patch and route stages; trial 8 and 9 through final GDS and sign-off),0.140,0.000,0.014,0,0,1186004,64134,16 spares and 47 nets; trial 8 sign-off 28 passed and routing and DRC failed on 3 Metal2 spacings beside held nets patches; trial 9 with patches held: routing DRC LVS frozen antenna pass (top_layer tool row open)
r39_revision_build,2026-12-23,fa739df66f2c,make revision from an empty build folder at 0d39e92 (release 1.3 base and the metal-only revision); record run; make signoff at cfffdc3,0.140,0.000,0.014,0,0,1186004,64052,SIGNOFF OPEN (routing top_layer tool row only) with frozen and equiv passed; cells added removed resized moved 0 0 0 0; 47 nets routed again on 16 spares; own checks 7 of 7 with masks (Metal1 to Metal5 and Via1 to Via4 changed; no base layer); base check OK; supply EM 66.3%; scan hold +0.029 ns
r39_release_run,2026-12-23,fa739df66f2c,signoff --release of r39 final (same clone at f17a1f2),0.140,0.000,0.014,0,0,1186004,64052,SIGNOFF FAIL (routing top_layer tool row: release bars allow no open item); record 21 of 21; views read back within 0.00%; 70 pads match the table
r40_gating_trials,2026-12-23,f16cca5,trials a and b on release 1.4 RTL through the tree; r40 through global route with power estimates,0.198,0.000,-0.294,0,,,,leaves of sg13g2_buf_4 took the estimated clock power from 26.6 to 13.5 mW; estimate at global route 73.8 and 62.1 mW
r40_release_2_0_build,2026-12-23,f16cca5,make gds from an empty build folder (brought forward to the tree fixes) and make signoff at 76e277b,0.180,0.000,0.031,0,0,1155690,63234,SIGNOFF FAIL (crossings: one merged pointer bit unlisted; mended and passed alone) with routing tool row and record open; power 73.25 and 61.52 mW; own checks 6 of 6; scan hold +0.104 ns
r41_release_2_0,2026-12-23,62facd7,make signoff from an empty build folder at one commit; release run; views,0.180,0.000,0.031,0,0,1155690,63234,SIGNOFF OPEN (routing tool row only) with lock passed; release run FAIL on the same row; power 73.25 and 61.52 mW; own checks 6 of 6; scan hold +0.104 ns; repeats r40 exactly
r42_release_2_1_build,2026-12-24,f6991ae,make signoff from an empty build folder at f6991ae; ECO stopped (ODB-0373 on a kept clock net) and ran again at 1742bc1; sign-off,0.198,0.000,0.028,0,0,1166665,63576,SIGNOFF FAIL (antenna: clock leaf net at 200.27 after three ECO diodes; crossings: two merged FIFO pointer bits unlisted) with routing and record open; power 75.13 and 68.06 mW on the training-frame workload; own checks 5 of 6 (clock insertion 3.678 ns over 3.5); scan hold +0.053 ns
r43_clean_rebuild,2026-12-24,1742bc1,make signoff from an empty build folder; stopped in detailed routing once r42 showed the ECO's antenna fault,,,,,,,,stopped; its ECO would have repeated r42's
r44_eco_antenna,2026-12-24,6229aae,r42's build folder up to the routed database; ECO with clock sinks upsized for antennas and the crossing entries; signoff --only antenna crossings on its final database,,,,,0,,,antenna 1 of 1 and crossings 12 of 12 passed; clkbuf_leaf_5 of the FFT pipe gate's tree to sg13g2_buf_8 in round 1; 0 antenna nets after round 3
r44_release_2_1_signoff,2026-12-24,6229aae,make signoff on r42's build folder with the ECO and every later stage built again,0.198,0.000,0.028,0,0,1166657,63576,SIGNOFF OPEN (routing tool row and record) with antenna and crossings passed; power 75.13 and 68.06 mW; own checks 5 of 6 (clock insertion 3.678 ns over 3.5); EM 66.5%; scan hold +0.053 ns
r45_release_2_1_build,2026-12-25,8f7aec5,make signoff from an empty build folder at 8f7aec5 (far-side soft-reset hold; output FIFO write side on the hold; gate clock pins driven by full-size buffers and lifted),0.166,0.000,0.034,0,0,1156379,63528,SIGNOFF FAIL (electrical: two routed nets with undersized drivers at 3.785 and 2.767 ns slew) with routing and record open; release 1.4 comparison failed on rtl outputs and resets changed by the repair; clock insertion 2.159 to 2.676 ns; own checks 6 of 6; power 74.00 and 66.95 mW; scan hold +0.040 ns
r46_release_2_1_signoff,2026-12-25,fe07950,make signoff on r45's build folder with the ECO (slew buffers for drivers without a larger size) and every later stage built again,0.166,0.000,0.034,0,0,1156426,63528,SIGNOFF OPEN (routing tool row and record) with electrical passed; own checks 6 of 6 (clock insertion 2.159 to 2.676 ns); power 73.99 and 66.95 mW; IR 0.33 and 0.34%; EM 54.5%; scan hold +0.040 ns
r47_release_2_1_record,2026-12-25,fc658c4,make signoff SIGNOFF_RECORD=--record from an empty build folder at fc658c4,0.166,0.000,0.034,0,0,1156426,63528,SIGNOFF FAIL (record: the prx_chip:record pending row stood under a recording run) with routing open (tool row); final DEF and every sign-off figure equal to r46; runs/signoff.csv written and committed in 626703f; release run on its build at 626703f failed only routing; spare access 988 of 988
r48_release_2_1_signoff,2026-12-25,626703f,make signoff SIGNOFF_RECORD=--record from an empty build folder at 626703f (r47 record committed; record row removed),0.166,0.000,0.034,0,0,1156426,63528,SIGNOFF OPEN (routing tool row only) with record passed; own checks 6 of 6 (clock insertion 2.159 to 2.676 ns); power 73.99 and 66.95 mW; IR 0.33 and 0.34%; EM 54.5%; scan hold +0.040 ns; final DEF equal to r47; views-check and pad order pass; spare access 988 of 988
r49_pad_ring_top_metals,2026-12-26,745426c,make signoff SIGNOFF_RECORD=--record on a build folder laid from empty with the flow of 9b1eaa4 (no TopVia2 over the pads' own pins; core ring conductors 5 um apart),0.166,0.000,0.034,0,0,1156426,63528,SIGNOFF OPEN (routing tool row only) after a first run at 51b4f0a stopped ir on the east VDD source; own checks 7 of 7 with the new periphery DRC (kit main deck and extra rules on the band: 0 markers outside the core and 1489 of the kit's bond pad against its I/O cell set apart); power 73.99 and 66.95 mW; IR 0.33 and 0.34%; EM 54.5%; scan hold +0.040 ns; release run failed only routing with record 21 of 21; views-check and pad order pass
