run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization,result
001_early_shift_load,early,,,,,,,,,sdc fails: stream outputs loaded with 5 fF in shift
001_early_shift_load,early,,,,,,,,,partial: lock placement constrained exceptions sdc pass
002_outline,synth,,,,,,52587,8263.7,0.541,outline 238.68 x 119.34 um from 14583.9 um2 at 54%
003_place_repair,global_place,-18.8,-61.8,-10.6,0.0989,,,,,stock global placement
003_place_repair,legalized,-273.0,-38196.3,-8.4,0.0989,,55225,9748,0.600,legalization loses 254 ps
003_place_repair,place_repair,50.6,0.0,2.0,0.0984,,55340,9633.8,0.596,repair with barred cells allowed: 15219 of them
003_place_repair,place_repair,25.4,0.0,0.7,0.0989,,55108,9743.2,0.600,kept: repair with the platform's cells barred
004_equivalence,equivalence,,,,,,,,,RTL against placed netlist: no answer in 20 min with unknowns free
004_equivalence,equivalence,,,,,,,,,RTL against placed netlist: equal in 32 s with unknowns open
005_lane_count,synth,,,,,,60629,,,LANES 32: over the plan
005_lane_count,synth,,,,,,52587,,,LANES 24 (kept): lower bound; 55108 placed
006_sram_clock,cts,28.7,0.0,10.0,,,63506,10463.4,0.627,SRAM gates (ICGx2) on any tree net: 7 on the trunk; lead 23 to 78 ps at SS
006_sram_clock,cts,11.3,0.0,10.0,,,63360,10448.8,0.626,trunk left out with ICGx2: lead 11 to 27 ps at SS
006_sram_clock,cts,16.3,0.0,10.0,,,63329,10444.3,0.626,kept: SRAM gates made ICGx5 on level-2 nets: lead 45 to 57 ps at SS and 22 to 35 at FF; 6756 hold buffers
007_global_route,global_route,22.4,0.0,10.0,2,,64870,10582.0,0.631,platform reserve of 25%: 2 edges over at SRAM channel mouths
007_global_route,global_route,,,,1,,,,,reserve 15% on M2 alone: 1 edge over on M4
007_global_route,global_route,27.5,0.0,10.0,0,,64795,10584.1,0.631,kept: reserve 15% on M2 to M7
007_global_route,detail_route,29.1,0.0,8.8,0,4,64795,10584.1,0.631,4 M4 spacing markers between back-to-back SRAMs
008_routed_signoff,signoff,39.0,,8.5,,,,,,electrical fails: port reg_wdata[16] meets an AO221 after the repair rebuilt its logic; slack passes 36 items
008_routed_signoff,detail_route,29.3,0.0,8.7,0,4,64840,10578.8,0.631,kept: port cells held through the repairs
008_routed_signoff,signoff,32.8,,8.0,,,,,,sign-off slack electrical clocks pass (partial): setup 32.8 ps at SS; hold 8.0 ps at FF in both modes; port skew 8.8 ps
009_first_signoff,signoff,,,,,,64840,,0.631,whole run: 22 checks pass; structure (unread inputs) and crossings (unlisted) fail; drc gatesim mutants not finished
010_whole_signoff,signoff,32.8,,8.0,,,64840,10578.8,0.631,whole run: SIGNOFF FAIL; 26 pass; drc fails M6.W.2 and V7.M7.EN.1 at the M5-M8 via stacks
011_idle_power,detail_route,28.3,0.0,8.4,0,0,65821,10703.8,0.636,gates behind gates: idle 25.5% quarter 39.7% of full load (estimates)
011_idle_power,detail_route,38.1,0.0,9.4,0,0,59418,10205.2,0.617,synthesis gates and scan reorder: idle 19.5% quarter 36.6%; hold buffers 2747
012_gated_layout,detail_route,21.8,0.0,9.9,0,0,61304,10347.9,0.622,control gates: idle 14.3% quarter 34.4% of full load (estimates); hold buffers 3146
012_gated_layout,signoff,31.7,,8.9,,,61304,10347.9,0.622,whole run: SIGNOFF PASS in both modes; IR 1.23% VDD 1.36% VSS at the pillar feed; size check still over (+17.9%)
013_eco_stage,eco,22.0,0.0,11.2,,0,63024,,,trial: hold repair below the 10 ps margin; 2 ends short by under 0.1 ps took 1720 buffers; 7275 nets rerouted clean in 30 s
013_eco_stage,eco,21.8,0.0,9.9,,0,61304,10347.9,0.622,kept: repair on a failing check only; nothing to repair; database passed on unchanged
013_eco_stage,signoff,31.7,,8.9,,,61304,10347.9,0.622,sign-off timing after the stage (partial): 8 pass; setup 31.7 ps at SS and hold 8.9 ps at FF as record 012
014_hold_causes,final,17.6,0.0,8.3,0,0,59043,10181.6,0.616,attempt on RTL 26fc368: scan chains along the tree; hold margin 5 ps; leaf slew aim 45 ps; 1932 hold and 1183 tree buffers
014_hold_causes,final,27.9,0.0,8.3,0,0,58959,10163.6,0.615,attempt plus the stream input gate hung early; 1851 hold buffers; idle 16.3% of full over its target; slew aim dropped
014_hold_causes,signoff,34.4,,8.4,,,58959,10163.6,0.615,partial sign-off of that attempt (slack and clocks pass); port skew 34.4 ps; clock slew 33.6 ps at TT
014_hold_causes,final,21.0,0.0,8.6,1,0,58747,10142.3,0.615,kept on RTL 25d5b30: scan chains along the tree; stream input gate early; hold margin 5 ps; 2055 hold and 1616 tree buffers; idle 13.4%
015_release,signoff,29.7,,8.4,,,58747,10142.3,0.615,whole run from a clean checkout of 76c6e87 with --record: SIGNOFF PASS; 29 checks; IR 2.12% VDD 2.18% VSS with the SRAMs at 21.7 mW
015_release,release,29.7,,8.4,,,58747,10142.3,0.615,whole run with --release on the same build: SIGNOFF PASS; 30 checks; figures equal the record; nothing pending
016_recovery_B,recovery,1.4,0.0,5.1,,0,,,,dropped: threshold voltage moved before hold buffer removal (margins 18 and 5 ps); 1924 hold buffers out; setup -17.3 ps after reroute repaired to +1.4 ps only; database not written (script fault mended)
016_recovery_C,signoff,19.4,,3.5,,0,57041,10006.7,0.610,dropped: removal first then threshold voltage (margins 18/15/5 ps); 349 hold buffers; cell power 7.283 mW; goals fail on setup SS +19.4 ps and hold FF +3.5 ps
016_recovery_D,signoff,23.3,,6.5,,0,57239,10022.0,0.610,kept (release 1.1) from 87af141 with --record: SIGNOFF PASS; 30 checks; goals 10 of 10; 547 hold buffers; cell power 7.317 mW; cell leakage 0.0315 mW; frozen 0 changes
016_recovery_D,release,23.3,,6.5,,0,57239,10022.0,0.610,whole run with --release on the same build after the record (ca455d0): SIGNOFF PASS; 31 checks; figures equal the record; nothing pending
017_freeze,bench,,,,,,,,,RTL freeze of release 1.2 at commit bc5ee75 (RTL of commit 86e87c1): the twelve bench runs with the row queue tests and the three regression cases pass
017_queue10,signoff,24.1,,10.6,0,0,,,,dropped for the deeper queue: layout of the ten-entry queue (commit 37b4a5b) after recovery; sign-off timing and power groups pass; cell power 7.295 mW; cell leakage 0.0297 mW; 866 hold buffers
017_queue12_a,cts,19.1,0.0,6.5,,,58158,10217.3,0.617,failed: scan reorder stopped on a clock inverter of the core reset tree on a scan link (mended in 9fd099f)
017_queue12_b,signoff,,,,,0,57885,,,dropped: sign-off electrical failed port_buffers at reg_wdata[16] and reg_wdata[18]; CI's equivalence proof stopped on the queue head read (mended in 2e9940e and c07c6e0)
017_record,signoff,24.0,,9.1,0,0,58226,10202.8,0.617,kept (release 1.2): layout of commit c07c6e0 rebuilt in a clean checkout of commit 762a09d (stage figures equal) with --record: SIGNOFF PASS; 30 checks; goals 9 of 9; 600 hold buffers (own check); cell power 7.220 mW; cell leakage 0.0279 mW; frozen 0 changes
017_record,release,24.0,,9.1,0,0,58226,10202.8,0.617,whole run with --release on the same build after the record (62e299e): SIGNOFF PASS; 31 checks; record 22 of 22; the hold-buffer row of signoff/pending stays (tool fault not mended)
018_trial,place,19.6,0.0,0.6,,,56234,9984.3,0.609,trial (commit b103078): RTL of release 1.2 placed and repaired at 0.8333 ns on release 1.2's floorplan; 27 setup endpoints failing before the repair (valley estimator; one select's fanout); none after; no RTL change
018_trial,recovery,20.2,,9.4,0,0,58168,,,dropped: tree with the builder's own span and slew aim; 1499 clock buffers; 197 on the trunk; sign-off cell power 8.742 mW at 1200 MHz (goal 8.542); idle 17.3% at 1066.67 MHz (at most 15%)
018_size64,recovery,20.2,0.0,9.5,0,0,57644,10201.8,0.617,dropped: sink clusters of 64 within 60 um; 1214 clock buffers; sign-off cell power 8.483 mW; setup +21.7 ps; hold +9.2 ps; 731 hold buffers
018_slew55,recovery,20.1,0.0,7.4,0,0,57336,10169.9,0.616,dropped (commit 58f8cde): clusters within 60 um and a slew aim of 55 ps; 1134 clock buffers; 192 on the trunk; sign-off cell power 8.456 mW; setup +21.8 ps; hold +6.3 ps; idle 16.7% at 1066.67 MHz and 16.6% at 1200 MHz (at most 15%)
018_gatebufs,cts,15.6,0.0,6.0,,,57688,10198.2,0.617,commit 4c5ded9: 135 buffers of 114 gates moved below their gates; trunk 102 buffers
018_gatebufs,global_route,9.6,0.0,8.3,0,,58362,10255.6,0.619,no overflow; tightest area 97% at (50.2; 47.9) um above the SRAM row; list memory to guide strip channel 48% mean; 86% at most (make congestion-map)
018_gatebufs,recovery,18.2,0.0,9.9,0,0,57470,10178.1,0.616,sign-off --only slack +21.3 ps setup; +9.8 ps hold; --only power 8.203 mW; idle 14.2% at 1066.67 MHz; 14.1% at 1200 MHz; first whole run failed electrical: 436 ps slew at a scan input behind a hold buffer of the recovery's last repair (limit 320)
018_gatebufs,slew_repair,18.2,0.0,9.9,0,0,57470,10178.1,0.616,commit 731e6fa: the hold buffer moved from RVT to SLVT; no wire changed; 0 pins over 310 ps
018_record,signoff,21.3,,9.8,0,0,57470,10178.1,0.616,kept (release 1.3): tof_depth_1200 with --record on a clean checkout of commit bc11e95 (layout inputs of 731e6fa): SIGNOFF PASS; 29 checks; goals 9 of 9; cell power 8.203 mW; leakage 0.0366 mW; frozen 0 changes; 612 hold buffers (own check)
018_record,signoff_1066,125.5,,9.8,0,0,57470,10178.1,0.616,tof_depth (1066.67 MHz; release 1.2's goals) with --record on the same build: SIGNOFF PASS; 29 checks; goals 9 of 9; cell power 7.312 mW of 7.603; leakage 0.0366 mW
019_release13,signoff_1066,125.5,,9.8,0,0,57470,10178.1,0.616,release 1.3 (clean checkout of commit 90323dc): tof_depth with --release: SIGNOFF PASS; 30 checks; record 22 of 22
019_shift,recovery,18.2,0.0,9.0,0,0,57470,,,release 1.3 rebuilt with the shift mode that leaves scan_en free (commit 61ba047 inputs): sign-off --only slack and electrical pass; setup +21.3 ps; hold +9.8 ps; shift setup +5969 ps; check-scan-enable 0 untimed inputs; 16323 paths from scan_en; hold +28.4 ps at FF; with release 1.3's shift constraints 32133 untimed inputs
019_repairs1,place,42.6,0.0,1.0,,,57917,10293.9,0.620,first layout with the repairs (commit 05c4c1f): placed cells +3.1% against the plan
019_repairs1,recovery,20.1,0.0,4.4,4,0,59439,10504.2,0.628,dropped: sign-off --only slack +23.8 ps; hold +6.5 ps; cell power 8.351 mW; idle 15.2% at 1066.67 MHz (at most 15%); about nineteen new clock gates on the free-running clock; 1043 clock buffers; 600 hold buffers
019_repairs2,recovery,20.7,0.0,9.9,0,0,59324,10488.5,0.628,second layout (commit afa06b7): new gates behind unit gates; 929 clock buffers; 556 hold buffers; idle 14.2% and 14.1%; sign-off --only slack +24.4 ps; hold +9.5 ps; cell power 7.971 mW
