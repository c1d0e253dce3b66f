run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
lane-gplace-ft4,2026-12-23,dfe_lane,gplace,-484.3,-279627.2,,0,,5691.0,51982,first RTL; all worst endpoints on the scan-enable net; functional worst -89 ps at F4
lane-place-ft4,2026-12-23,dfe_lane,place,18.7,0.0,,0,,4542.1,38764,shorter LMS sums and saturation; SLVT 0.0%
top-place-ft4,2026-12-23,veranda_dfe,place,5.1,0.0,-8,0,,1871.9,12395,placed-tile views (estimate); die 829 x 136 um
lane-cts-ft4,2026-12-23,dfe_lane,cts,9.9,0.0,15.0,,,,,insertion 243.9 to 262.6 ps at SS; hold at FF; superseded netlist
lane-place-ft2,2026-12-23,dfe_lane,place,20.7,0.0,,0,,4131.0,33262,two floating taps; functional worst; scan-enable net -33.6 ps in the flow SDC only
top-place-ft2,2026-12-23,veranda_dfe,place,10.6,0.0,,0,,1893.8,12333,placed-tile views (estimate); die 777 x 130 um
lane-route-ft4,2026-12-23,dfe_lane,route,-0.9,-0.9,15.0,0,1605,4866.4,39616,global-route slack after repair; detailed route stopped in pass 3 at 1605 markers (10624 after pass 1); superseded netlist
lane-cts-ft2,2026-12-23,dfe_lane,cts,9.8,0.0,15.0,,,4222.6,33977,build/dfe_lane/ft2; insertion 256.3 to 272.8 ps (mean 265.4) at SS; hold buffers 0.32%; SLVT 0.0%
lane-route-r0,2026-12-24,dfe_lane,route,-50.4,-1442.7,12.7,0,0,4222.8,33970,extracted slack before the eco stage existed; 41 slew violations on one 117-load net; resizer crashed on the extracted database
lane-final-r1,2026-12-24,dfe_lane,views,23.9,0.0,11.2,0,0,4245.6,34120,eco by 48 threshold swaps from -31.1 ps; insertion 228.0 to 265.2 ps at SS (below 250)
lane-final-r2,2026-12-24,dfe_lane,views,11.0,0.0,13.0,0,0,4249.1,34159,SIGNOFF PASS; insertion 263.5 to 292.6 ps at SS; SLVT 0.01%; hold buffers 0.81%
top-final-v2,2026-12-24,veranda_dfe,route,-89.9,-2404.2,0.5,0,3356,2129.7,14169,global-route slack after hold repair with setup left to eco; markers after the first detailed pass; placement estimate of root to tile pin 300.5 to 303.8 ps
top-final-v2-signoff,2026-12-24,veranda_dfe,signoff,16.3,,-20.3,,841,2153.6,14395,SIGNOFF FAIL: 22 passed; routing 501 markers; ir 11.17% VDD; slew 19 pins; structure and crossings entries missing
top-clean-1,2026-12-24,veranda_dfe,signoff,3.8,,0.5,0,0,2238.0,15782,make signoff in a fresh clone; SIGNOFF FAIL on design only in clocks (port skew 62.0 ps; clock slew 81.8 ps) and ir (VDD 2.34%); hold buffers 8.10%
top-clean-2,2026-12-24,veranda_dfe,signoff,5.9,,1.1,0,0,2237.3,15770,SIGNOFF PASS (29 checks) with the pending list of e2ce84f; IR 1.25% VDD and 1.68% VSS; hold buffers 7.98%; root to any sink 601.2 ps at SS
lane-s5,2026-12-24,dfe_lane,views,21.6,0.0,12.9,0,,4244.1,34141,working build: gated branches balanced; offset 16 ps; views SS insertion 249.4 to 264.6 ps (skew 15.2 ps); every view arc within 4.3 ps of the extraction
closure-1-tile,2026-12-24,dfe_lane,signoff,24.2,,12.6,0,0,4272.5,34342,make signoff in a fresh clone at afc4c5f; SIGNOFF PASS (27 checks); views SS insertion 250.7 to 266.6 ps (skew 15.9 ps); release run SIGNOFF PASS (28 checks)
closure-1,2026-12-24,veranda_dfe,signoff,2.6,,2.0,0,0,2206.7,15428,make signoff in a fresh clone at afc4c5f; SIGNOFF PASS (30 checks); root to any sink 572.0 ps at SS; SRAM lead 54 to 63 ps at SS; hold buffers 5.54%; model match misses setup at 99 cfg_in pins
release-1-tile,2026-12-24,dfe_lane,signoff,24.2,,12.6,0,0,4272.5,34342,release 1.0: make signoff in a fresh clone at 07e3dab; SIGNOFF PASS (27 checks); release run SIGNOFF PASS (28 checks); layout byte for byte that of closure-1
release-1,2026-12-24,veranda_dfe,signoff,2.6,,2.0,0,0,2206.7,15428,release 1.0: make signoff in a fresh clone at 07e3dab; SIGNOFF PASS (30 checks); release run SIGNOFF PASS (31 checks); every own check passes; model match within 6.8 ps; layout byte for byte that of closure-1
isolation-1,2026-12-25,veranda_dfe,signoff,0.3,,2.5,0,0,2225.2,15693,top of e93d9be at twelve threads on the tile of release-1; tile-input drivers isolated (543 nets); SIGNOFF PASS (30 checks); every own check passes; tile inputs 40.3 ps at most; two more DRC draws (seeds 2 and 3) clean
release-2-tile,2026-12-25,dfe_lane,signoff,24.2,,12.6,0,0,4272.5,34342,release 1.1: make signoff in a fresh clone at e93d9be at four threads; SIGNOFF PASS (27 checks); release run SIGNOFF PASS (28 checks); every database and view byte for byte that of release-1
release-2,2026-12-25,veranda_dfe,signoff,0.3,,2.5,0,0,2225.2,15693,release 1.1: make signoff in a fresh clone at e93d9be at four threads; SIGNOFF PASS (30 checks; the first top run was killed by the out-of-memory killer and run again alone); release run SIGNOFF PASS (31 checks); every own check passes; top byte for byte that of isolation-1; root to any sink 564.0 ps at SS; skew 91.2 ps; hold buffers 4.68%; tile inputs 40.3 ps at most
rebuild-1,2026-12-25,veranda_dfe,finish,,,,0,,2225.2,15693,release 1.1 rebuilt from committed scripts at twelve threads with build/ empty; netlists LEF and Liberty equal release-2's MANIFEST checksums; tile sign-off SIGNOFF PASS (28 checks)
eco1-1,2026-12-25,veranda_dfe_eco1,signoff,2.7,,-8.0,0,0,2251.0,15350,ECO 1 (LANEERASE) on rebuild-1's top; 151 endpoints changed; Z3 proves the patch at 5246 endpoints; equiv and frozen pass; 664 cells added 391 removed 0 moved; SIGNOFF FAIL on hold at FF clock slew at TT slew of new nets port buffers and record
release-3,2026-12-25,veranda_dfe_eco1,signoff,2.3,,3.9,0,0,2268.9,16109,release 1.2 run in a fresh clone at twelve threads: tile and top rebuilt as release 1.1 (SIGNOFF PASS 27 and 30 checks); ECO 1 on its top: 807 cells added 391 removed 0 moved 1732 nets rerouted; detailed routing stopped once on DRT-1231 and completed on the second attempt; SIGNOFF PASS (31 checks) with --record after the stale pending rows were removed; clock pin slew 49.4 ps at TT
release-4-tile,2026-12-26,dfe_lane,signoff,14.7,,11.1,0,0,4316.9,34763,revision B: make signoff in a fresh clone at c60f56c at twelve threads; SIGNOFF PASS (27 checks); 29 spare sets (1.00%); views SS insertion 264.9 to 280.6 ps with the tree 28 ps above its estimate
release-4,2026-12-26,veranda_dfe,signoff,-8.1,-8.1,1.3,0,0,2330.8,16750,revision B: make signoff in a fresh clone at c60f56c at twelve threads; SIGNOFF FAIL (28 passed) on setup at ack_data[14]_reg (chain return) and slew 330.4 ps at wire2055/A; check-timing fails also on rx_clk skew 107.4 ps at SS; hold margin 15 ps: hold buffers 6.59%; 1349 threshold swaps; 30 spare sets (2.14%); make signoff exited 2
release-5-tile,2026-12-26,dfe_lane,signoff,14.7,,11.1,0,0,4316.9,34763,release 2.0: make signoff in a fresh clone at 03dbb40 at twelve threads; SIGNOFF PASS (27 checks); every sign-off figure equal to release-4's
release-5,2026-12-26,veranda_dfe,signoff,10.0,,2.8,0,0,2370.6,16923,release 2.0: make signoff in a fresh clone at 03dbb40 at twelve threads; SIGNOFF PASS (30 checks); resistance-aware global route; nets over 120 um split at global route; SRAM lead 55 ps; eco 1147 setup and 2 hold swaps; hold buffers 6.15%; every own check passes; make signoff exited 0
revc-place-1,2026-12-26,veranda_dfe,place,-19.6,-42.4,,0,,2031.0,13599,revision C trial at eight threads: erasure configuration registers fixed in their output strips; lanes 1 to 6 within their slices; lane 7's marks held 90 um west on a scan enable buffer (71 registers outside); 6 of lane 0's outside; worst path read-back to ack_data
revc-place-2,2026-12-26,veranda_dfe,place,-66.6,-1441.3,,0,,2019.7,13521,scan enable net unbuffered through global placement: every register in its slice; timing-driven placement read every scan enable pin as critical
revc-place-3,2026-12-26,veranda_dfe,place,10.4,0.0,,0,,2006.3,13508,scan_en held at 0 in global placement: setup restored; 38 registers of lane 0's word valid pipeline past its SRAM in lane 1's slice
revc-place-4,2026-12-26,veranda_dfe,place,-24.2,-146.3,,0,,,,placer buffers kept only below 30% overflow: 48 of lane 0's registers past its SRAM; not kept
revc-place-5,2026-12-26,veranda_dfe,gplace,-256.7,-7973.4,,0,,,,gap rows under each SRAM blocked: global placement's report equal to revc-place-3's (the halos had already removed those rows); not kept
revc-place-6,2026-12-26,veranda_dfe,place,10.4,0.0,,0,,2006.2,13508,lane cells past their SRAM's centre mirrored back (77 cells): 230 registers in every slice and none outside; marks within 15 to 27 um; kept (d6ad965)
release-6-tile,2026-12-26,dfe_lane,signoff,14.7,,11.1,0,0,4316.9,34763,release 2.1: make signoff in a fresh clone at 5440156 at twelve threads; SIGNOFF PASS (27 checks); database equal to release-5's
release-6,2026-12-26,veranda_dfe,signoff,3.3,,0.9,0,0,2418.0,17345,release 2.1 (revision C): make signoff in a fresh clone at 5440156 at twelve threads; SIGNOFF PASS (30 checks); configuration registers in their lanes: 230 registers in every slice and none outside; chain heads +18.1 ps at FF; worst hold a scan hop between lane taps; eco 744 setup swaps (600 undone for hold); hold buffers 5.91%; 35 spare sets; every own check passes; make signoff exited 0
revc-hop-trial,2026-12-26,veranda_dfe,eco,-1.5,-1.5,6.0,0,,2391.5,16707,trial beside release-6 at four threads: route stage also buffers 48 scan hops between clock taps below 25 ps at FF; by the eco stage's extraction FF hold +6.0 ps but 733 setup swaps undone for hold and setup -1.5 ps; not kept
eco2-plan-1,2026-12-26,veranda_dfe,eco,,,,,,,,ECO 2 plan by the cone copier of ECO 1 on release 2.1's top: 20 endpoints changed; 64 cells added and 56 removed; too many for the spares near the west block; not kept
eco2-resub-1,2026-12-26,veranda_dfe,eco,,,,,,,,ECO 2 plan by eco_resub.py: simulation took the word-size decode AND not haddr[11]; Z3 34 counterexamples; the second search gave word size AND (core hit OR STATUS); proved at 5264 of 5264 endpoints; mapped onto 3 spares of spare_west_0; kept
eco2-1,2026-12-26,veranda_dfe,signoff,3.3,0.0,0.9,0,,2418.0,,ECO 2 in the development build: frozen failed layer M1 V1 M2 V2 M3 on the 8 changed nets only (layers named M1 to M7); bench and gatesim failed on release 2.1's bench before the bench patch; stopped
eco2-2,2026-12-26,veranda_dfe,signoff,3.3,0.0,0.9,0,0,2418.0,,ECO 2 in the development build with layers V3 to M7 and the patched bench: 30 checks pass; levels and record fail (tile run copied from another folder; no signoff.csv row yet); nets_rerouted 8; equiv 2886 registers
release-7-tile,2026-12-26,dfe_lane,signoff,14.7,,11.1,0,0,4316.9,34763,release 2.2: make signoff in a fresh clone at 16c3143 at twelve threads; SIGNOFF PASS (27 checks); tile of release 2.1 (eco2-release-match)
release-7,2026-12-26,veranda_dfe,signoff,3.3,,0.9,0,0,2418.0,17345,release 2.2: release 2.1's top rebuilt in the same run; SIGNOFF PASS (30 checks); netlist at release 2.1's checksum and GDS and SPEF equal without dates
release-7-eco2,2026-12-26,veranda_dfe_eco2,signoff,3.3,,0.9,0,0,2418.0,17345,release 2.2 (ECO 2): 3 spares of spare_west_0 in use; 0 cells added removed moved or resized; 8 nets rerouted and no neighbour; SIGNOFF PASS (31 checks); timing equal to release 2.1 within 0.1 ps
revd-1-cts,2026-12-27,veranda_dfe,cts,3.2,0.0,7.0,,,2247.6,15604,revision D at 491f266: feeder taps with a 30 ps lead at SS; FFE inputs +3.2/+7.0 ps with 513 hold cells; feeder slices -18.1 to -26.3 ps from the mean (estimate); 26 scan hops between taps
revd-1-groute,2026-12-27,veranda_dfe,groute,-17.8,-1348.3,14.8,0,,,,FFE inputs -17.8/+17.1 ps with 1025 hold cells; 7 tap hops buffered
revd-1-eco,2026-12-27,veranda_dfe,eco,10.0,0.0,6.7,0,0,2342.2,16239,at f75cee8 (delay cells may swap flavour): 1120 swaps and none undone; at 491f266 -0.5 ps with no cell left to swap
revd-1-signoff,2026-12-27,veranda_dfe,signoff-timing,10.2,0.0,7.0,0,,,,signoff --only timing clocks electrical sdc: clocks fail; smp_data[21]_reg 47.9 ps from the mean at SS (45.2 ps window); 64 of 871 port registers over
revd-eco-21,2026-12-27,veranda_dfe,eco,7.3,0.0,0.9,0,0,,,eco stage alone on release-7's routed top with a hold floor for each path: 1299 swaps kept and 45 undone (was +4.4 ps with 744 and 600); with delay-cell swaps -12.1 ps and 1104 undone
revd-2-cts,2026-12-27,veranda_dfe,cts,10.2,0.0,15.0,,,,,at e157afd: feeder strip taps on their own driver; FFE inputs +23.0/-9.4 ps after the func repair (smp_valid_reg) and FF hold +15.0 after the shift session; feeder slices -28.1 to -33.5 ps from the mean (estimate)
revd-2-groute,2026-12-27,veranda_dfe,groute,16.7,0.0,15.1,0,,,,FFE inputs +16.7/+18.5 ps with 515 hold cells; 10 tap hops buffered
revd-2-eco,2026-12-27,veranda_dfe,eco,22.5,0.0,-1.7,0,0,2312.0,15780,no setup swap; hold swaps stopped with no cell left at lane 6's FFE inputs (one HB4xp67 and one BUFx2 at RVT); hold buffers 4.13%
revd-2-signoff,2026-12-27,veranda_dfe,signoff-timing,22.9,0.0,-1.6,0,,,,signoff --only timing clocks electrical sdc: hold FF fails at 15 endpoints of lane 6 (smp_data[384]); port registers within 31.9 ps; hclk clock pin slew 74.0 ps at TT fails
revd-3-groute,2026-12-27,veranda_dfe,groute,-17.8,-2135.0,15.1,0,,,,at 9009b73: revd-2's tree; FFE inputs held to +25 ps at FF by the estimate with 469 delay buffers
revd-3-eco,2026-12-27,veranda_dfe,eco,10.1,0.0,0.8,0,0,2346.2,16249,extracted -10.9/-1.2 ps; 772 setup swaps and none undone; 28 hold swaps; hold buffers 5.53%
revd-3-signoff,2026-12-27,veranda_dfe,signoff-timing,10.0,0.0,1.1,0,,,,signoff --only timing clocks electrical sdc: slack passes; port registers within 32.2 ps; hclk clock pin slew 74.2 ps at TT fails (request_address[0]_reg)
reve-dev,2026-12-27,veranda_dfe,cts,-2.2,-2.2,15.0,,,,,before 6d8ff78 on the earlier tile's tree: hclk leaves within 26 um after the west-block return (5 registers); the shift session with scan_en free put 73 hold buffers on the FFE inputs
release-9-lane,2026-12-27,dfe_lane,eco,13.9,0.0,13.0,0,0,4665.3,38292,at 6d8ff78 fresh clone: level targets; frozen outline 317 x 1582 rows x sites at 61.1% placed; extracted -0.4 ps before 49 swaps
release-9-top,2026-12-27,veranda_dfe,eco,10.0,0.0,5.2,0,0,2352.7,16061,at 6d8ff78: 5 hclk registers returned to the west block; FFE inputs held to +31.3 ps at FF by the estimate (379 delay buffers); 555 setup swaps none undone; hold buffers 4.60%
release-9-signoff,2026-12-27,veranda_dfe,signoff,9.9,0.0,5.2,0,0,2382.9,16751,dfe_lane FAIL on sdc (no shift budget for scan_en); veranda_dfe FAIL on constrained (scan_en crossings in shift) and levels; own checks floorplan_lane and check-cells failed the old 52-62% band; make signoff exit 2
release-10-signoff,2026-12-27,veranda_dfe,signoff,9.9,0.0,5.2,0,0,2382.9,16751,at e233a71 fresh clone: dfe_lane SIGNOFF PASS (27) and veranda_dfe SIGNOFF PASS (30); 13 own checks pass; make signoff exit 0; databases equal release-9 byte for byte; port registers within 30.1 ps; worst clock pin slew 24.1 ps at TT; scan_en setup +2.41 ns in shift
release-11-lane,2026-12-28,dfe_lane,eco,17.9,0.0,7.8,0,0,4653.7,37855,at c4d89ef fresh clone: placed at 60.9% (+20.0 ps); tree +4.9 ps; global route -94.9 ps; extraction +17.9 ps; no threshold swap; one hold swap
release-11-top,2026-12-28,veranda_dfe,eco,10.0,0.0,9.4,0,0,,,at c4d89ef: tree -44.6 ps (FFE inputs -3.3 ps with 513 hold buffers); global route -7.3 ps; extraction +1.2 ps; 862 setup swaps none undone
release-11-signoff,2026-12-28,dfe_lane,signoff,17.7,0.0,7.7,0,0,4656.5,37918,dfe_lane SIGNOFF PASS (27); utilization 64.1%; tile mutants 27 of 30
release-11-signoff,2026-12-28,veranda_dfe,signoff,10.3,0.0,9.5,0,0,2405.6,17008,veranda_dfe SIGNOFF PASS (30); 13 own checks pass; make signoff exit 0; flat setup +10.4 ps and FF hold +8.4 ps; root to latest flop 591.2 ps
release-12-lane,2026-12-28,dfe_lane,eco,11.2,0.0,10.9,0,0,4689.8,38099,at 215721d fresh clone: placed at 61.5% (+20.3 ps); tree -5.1 ps; global route -81.8 ps and -19.8 ps after repair; extraction -3.1 ps; 41 threshold swaps; setup repair had removed the port buffers of cfg_in[16] and cfg_in[17]
release-12-top,2026-12-28,veranda_dfe,eco,11.3,0.0,6.1,0,0,,,at 215721d: tree -17.5 ps; global route -8.3 ps; extraction -16.5 ps; 1550 setup swaps none undone
release-12-signoff,2026-12-28,dfe_lane,signoff,11.2,0.0,10.9,0,0,4692.6,38099,dfe_lane SIGNOFF PASS (27); utilization 64.6%; tile flops 267.4 to 291.6 ps from the pin
release-12-signoff,2026-12-28,veranda_dfe,signoff,11.3,0.0,6.2,0,0,2409.3,16482,veranda_dfe SIGNOFF FAIL: electrical (13 tile pins cfg_in[16] and cfg_in[17] up to 99.8 ps against 50 ps); check-timing FAIL (view match 12.2 ps at cfg_in[17]; root to latest flop 609.1 ps); make signoff exit 2
revg-tile-a,2026-12-28,dfe_lane,eco,25.3,0.0,9.9,0,,,,at a4beec8 from 10b0cd3's placement: root delay buffers kept; tree 271.0 ps at the estimate and 254.1 to 279.7 ps in the views; cfg_in[16] and cfg_in[17] still without port buffers
revg-tile-b,2026-12-28,dfe_lane,eco,19.7,0.0,11.9,0,,4691.6,38099,at 37cbda5 fresh clone: two port buffers added at placement; tree 267.0 ps at the estimate and 259.8 to 284.3 ps in the views (about 601 ps from the top's root)
revh-tile,2026-12-29,dfe_lane,eco,14.2,0.0,11.0,,,,,at a21d6f3: flavours of the root delay buffers set on the extracted tile; flops 253.0 to 275.6 ps from the pin in the SS view; cfg_in[16] and cfg_in[17] 0.630 and 0.614 fF; SLVT 0.2%
rel30,2026-12-29,dfe_lane,eco,,,,,,,,at a77ee6e fresh clone twelve threads: stopped in the eco stage; flops 251.1 to 277.5 ps with LVT roots and no combination of root flavours within 252 to 283 ps; make signoff exit 2
t4,2026-12-29,dfe_lane,eco,,,,,,,,at a77ee6e fresh clone four threads: same tile and same stop as rel30; eco_clock.tcl of 738ed58 on its extracted tile: SL and R roots and one leaf buffer RVT; 252.3 to 278.2 ps
rel32,2026-12-29,dfe_lane,signoff,11.9,0.0,11.2,,0,4748.5,,at 738ed58 fresh clone twelve threads: eco stage SL and R roots and one leaf buffer RVT; flops 252.3 to 278.2 ps; dfe_lane SIGNOFF PASS (27); top still routing at the end of the session
rel33,2026-12-30,dfe_lane,signoff,11.9,0.0,11.2,0,0,4748.5,38762,at 51aea6f fresh clone twelve threads: eco stage SL and R roots and one leaf buffer RVT; flops 252.3 to 278.2 ps (eco) and 251.2 to 277.1 ps (check-timing); dfe_lane SIGNOFF PASS (27); release run 28
rel33,2026-12-30,veranda_dfe,signoff,10.2,0.0,12.1,0,0,2405.7,16901,at 51aea6f fresh clone twelve threads: release 2.5; veranda_dfe SIGNOFF PASS (30); every own check passes; make signoff exit 0 in 2 h 51 min; root to any sink 577.6 ps; release run 31; handoff 22 files; check-handoff-sdc 0.0000 ps
t4b,2026-12-30,dfe_lane,views,12.2,0.0,11.7,,,,,at b8bb295 fresh clone four threads: make lane-views exit 0; databases netlist LEF and Liberty equal to rel33 by sha256 and GDS equal by strmcmp; eco stage SL and R roots and one leaf buffer RVT as in rel33
rel35,2026-12-31,dfe_lane,signoff,11.7,0.0,10.9,0,0,4948.4,40339,at 284738f fresh clone twelve threads: revision K; eco stage L and L roots; flops 253.1 to 274.9 ps (eco) and 252.4 to 274.2 ps (check-timing); dfe_lane SIGNOFF PASS (27); check-cells and floorplan_lane fail on the final utilization of 68.1% against the bound of 67%
rel35,2026-12-31,veranda_dfe,signoff,9.8,0.0,12.7,0,0,2403.1,,at 284738f: veranda_dfe SIGNOFF PASS (30); make signoff exit 2 on the two tile utilization checks with the other 13 own checks passing; root to any sink 579.1 ps
rel39,2027-01-01,dfe_lane,signoff,12.7,0.0,10.2,0,0,4919.1,39930,at 684d957 fresh clone twelve threads: revision L; eco stage SL and R roots; flops 252.0 to 270.6 ps (eco); dfe_lane SIGNOFF PASS (27); release run 28; the top was still being built when this was recorded
rel40,2027-01-01,dfe_lane,signoff,12.7,0.0,10.2,0,0,4919.1,39997,at e7302ce fresh clone twelve threads with build/ begun as a copy of rel39's: tile stages kept from rel39; dfe_lane SIGNOFF PASS (27); release run 28
rel40,2027-01-01,veranda_dfe,signoff,10.1,0.0,10.2,0,0,2382.1,16788,at e7302ce: top routed again from rel39's tree (route 6517 s); veranda_dfe SIGNOFF PASS (30); make signoff exit 2: check-timing read rx_clk skew 104.5 ps at SS from lane 1's SRAM clock pin (476.2 ps) to a u_lane6 flop (580.7 ps)
rel40-sram,2027-01-01,veranda_dfe,eco,10.1,0.0,9.9,0,,2382.1,16788,copy of rel40's routed top with the SRAM feed step of fdfe377: lane 1 feed BUFx2 LVT to RVT; SRAM clocks 487.7 to 508.0 ps; signoff --only parasitics slack clocks electrical pass; flat rx_clk skew 93.1 ps (SS) and 62.2 ps (FF); not signed off
