run,rtl,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record,note
pdn-video-grid-m5m6m7,a99ac34,power grid (failed),,,,,,,pdn_video_grid.rst,video macro grid with own M5/M6 left the grid floating (PSM-0069)
pdn-video-grid-m7,a99ac34,power grid,,,,,,,pdn_video_grid.rst,M7 only over the video row; VDD and VSS connected
base-1,before a99ac34,global placement (failed),,,,,,,placement.rst,flow check: 8082 supply pins of placement buffers unconnected; global_connect added to the check
base-2,before a99ac34,detailed placement,68.3,0,9.5,0.099,0,17545,queue_keepout.rst,soft queue strips: 18 and 10 logic cells in front of the queue pins
base-3,a99ac34,detailed placement (failed),,,,0.099,58,,queue_keepout.rst,hard queue strips over end caps and taps (DPL-0004)
base-4,a99ac34,detailed placement (failed),,,,0.099,12,,queue_keepout.rst,hard queue strips over taps (DPL-0004)
base-5,a99ac34,detailed placement,0.2,0,9.4,0.099,0,17093,placement.rst,queue strips around fixed cells; check-floorplan passed
gp-channels-soft,a99ac34,global placement without pins (failed),,,,,,,regions_and_channels.rst,soft channel blockages counted in every region (GPL-0305)
gp-channels-hard,a99ac34,global placement without pins (failed),,,,,,,regions_and_channels.rst,hard channel blockages (GPL-0305)
gp-channels-halo,a99ac34,global placement without pins,,,,,,,regions_and_channels.rst,halos kept no cells out of the channels
base-6,a99ac34,detailed placement,-0.8,-0.8,9.4,0.099,0,17093,placement.rst,make ci from the committed flow files; check-floorplan passed and rejected the bad case
ci-6891e09,a99ac34,detailed placement,0.1,0,9.6,,0,,,"make ci on a clean checkout with an empty HOME: 12.5 minutes in all, every step passed"
trial-cts,a77f296,clock tree,0.4,0,5.4,,,,clock_tree.rst,stock tree on the placed base-6 database; core_clk insertion 462 ps and skew 264 ps at SS before repair
base-7,84dae7f,detailed placement,1.8,0,19.4,,0,,placement.rst,deskew FIFO select off the merge pop: core_clk paths from -0.8 to +79.1 ps (ideal clocks); worst is a flow-only test_mode path to tun_valid
base-cts-1,before 84dae7f,clock tree (failed),,,,,,,clock_tree.rst,gates cloned and SRAMs on far register leaves: hold repair stopped at 13717 buffers (RSZ-0060)
v2-cts,84dae7f,clock tree,-5.4,-303.9,8.3,,,,clock_tree.rst,M7 supply pins; SRAM chains; 8960 hold buffers; core_clk insertion 393.8 ps and skew 85.8 ps at SS (227.9 and 50.2 at FF); scan_en paths into the lanes are the setup misses
v2-grt-1,84dae7f,global route (stopped),,,,25,,,clock_tree.rst,overflow fell from 49 to 22 in 25 rounds and then swung between 10 and 49 while the router freed clock trunk spacing rules; stopped
v2-grt-2,84dae7f,global route (failed),,,,11,,,clock_tree.rst,clock trunks' double-spacing rules taken off 1637 nets: overflow 11 in one gcell column between lane 2's deskew macro and the island buffer; the stock incremental reroute after repair stops on it (GRT-0116)
v2-grt-3,84dae7f,global route,-18.1,-1142.0,7.2,0,,19017,routing.rst,layer adjustment 0.20 as the router advised: no overflow; 1065 hold and 68 setup buffers at global route; 78987 standard cells
v2-final,84dae7f,GDS and sign-off,-6.4,-12.4,-0.8,0,0,19017,routing.rst,signoff groups: routing DRC LVS equiv rtl crossings structure gatesim power IR (2.53%) pass; slack electrical and clock slew miss; core_clk insertion 439.4 ps and skew 115.9 ps at SS
v3-eco-reroute,84dae7f,ECO (dropped),-63.3,,-11.5,0,,,routing.rst,ECO that routed the whole design again from a new global route: setup +26.0 to -63.3 ps and slew misses 3 to 112 on run v3's routed database; dropped
v3,84dae7f,GDS and sign-off,26.0,0.0,5.0,0,0,17917,routing.rst,make signoff SIGNOFF_FLAGS=--record in a clean clone; one register tree with the gates represented by a flop; core_clk 323.8 ps insertion and 63.6 ps skew at SS; 3 slew pins over 0.32 ns at SS left; the ECO's incremental route stopped on DRT-1231 and the routed database stands; area is cells 9921 plus macros 7996
v3-ecoA,84dae7f,ECO (failed),26.0,,2.8,0,,,eco.rst,ECO on run v3's routed database with repair of the missing classes only and new cells two sites apart: 16 slew buffers; the detailed route stopped on DRT-1231 at a flop whose cell nets and neighbours were unchanged
v3-ecoB,84dae7f,ECO (stopped),26.0,,2.8,0,,,eco.rst,the same ECO with its placed database saved before the route; it showed the stopped pin's cell net and row unchanged
v3-ecoC,84dae7f,ECO (stopped),26.0,,2.8,0,,,eco.rst,the ECO that routes a stopped cell's nets again; stopped in its first route to free memory for run slewA
slewA,84dae7f,ECO,10.2,0.0,3.4,0,0,18105,slew.rst,run v3's global placement through placement repair with an 80 um wire bound: 520 buffers; 0 slew misses (stage-2 worst 158.7 ps against 338.1); setup -5.4 ps after routing mended by the ECO to +10.2 ps after DRT-1231 and a second route of the stopped cell's nets
v4,84dae7f,GDS and sign-off,8.1,0.0,3.8,0,0,,eco.rst,make signoff SIGNOFF_FLAGS=--record in a clean clone (60ffa1d; 0be06f5 before sign-off; same stage keys): before the ECO setup +5.0 ps and 1 slew pin; both incremental routes stopped on DRT-1231 and every net was routed again from its guides; SIGNOFF FAIL with 1 slew pin at 0.330 ns and clock slew 89.4 ps at TT on 5 pins; slack routing DRC LVS IR and the rest pass
v5-eco1,84dae7f,ECO (failed),-0.3,,3.5,0,,,eco.rst,make signoff SIGNOFF_FLAGS=--record in a clean clone of 20cddf4 (clock gate clusters bounded at 40 um; 573 clones): routed with setup -0.3 ps and 94 slew misses on one wire-bound net (BUFx10 to 74 loads; 404 ps); driver resizing reached 397 ps; repair_timing stopped on RSZ-0074 and the routed database stood; run stopped before sign-off
v5,84dae7f,GDS and sign-off,5.6,0.0,3.8,0,0,10009,clock_slew.rst,"the same clone taken to f001045 (stage keys to fill unchanged; ECO final GDS and sign-off again): ECO split 3 wire-bound nets behind 34 BUFx6f, resized 6 drivers, and repair_timing resized 1 cell; DRT-1231 once then clean; setup +5.6 ps hold +3.8 ps 0 slew misses; SIGNOFF FAIL on clock slew only (106.3 ps at TT on 5 pins of one gated net across a video macro); 27 checks pass"
v6,84dae7f,ECO (stopped),18.1,0.0,1.9,0,0,,eco.rst,"make signoff SIGNOFF_FLAGS=--record in a clean clone of dc8c281 (clock gate clusters of at most 14 flops and 25 um kept off the macros; 1143 clones): after the tree setup +11.2 ps hold +8.0 ps; global route +10.8 ps with no overflow; routed to 0 violations in 48 min; before the ECO setup +18.1 ps hold +1.9 ps and 131 slew misses; the ECO split 6 wire-bound nets and resized 7 drivers but left a clock gate enable driven by an AO21x2 (353 ps against 320 ps; no larger size); its route stopped twice on DRT-1231 and began again from the guides; run stopped there to leave the memory to run v7, which has the ECO fix"
v7,84dae7f,GDS and sign-off,26.5,0.0,5.5,0,0,10244,clock_slew.rst,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 5320423, uninterrupted (clock gate clusters of at most 14 flops and 25 um kept off the macros, 1138 clones; ECO splits the loads of a driver with no larger size): before the ECO setup +24.9 ps hold +4.1 ps 8 slew misses; ECO split 5 nets and resized drivers; DRT-1231 twice then every net routed again from its guides (about 70 min in all); after it setup +26.5 ps hold +5.5 ps 0 slew 0 near-limit pins; SIGNOFF FAIL on clocks only: port clock skew of core_clk 52.9 ps against 47.05 ps on 15 of 692 port registers (gated tunnel-output registers); clock slew at TT passes at 44.1 ps; 27 checks pass"
v8,84dae7f,GDS and sign-off,22.0,0.0,1.7,0,0,10272,clock_slew.rst,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 74de827, uninterrupted (every SRAM clock pin behind at least one buffer): after the tree setup +11.6 ps hold +9.7 ps; global route no overflow, repair left setup +11.4 ps and hold +5.7 ps (RSZ-0064 within the 10 ps margin); routed to 0 violations in 49 min; before the ECO setup -3.0 ps hold +0.8 ps 0 slew misses 35 near-limit pins; ECO resized drivers and one cell; DRT-1231 twice then every net routed again from its guides (80 min in all); after it setup +22.0 ps hold +1.7 ps 0 slew 0 capacitance; SIGNOFF PASS, 28 checks pass: port clock skew of core_clk 29.4 ps against 47.05 ps, clock slew at TT 43.1 ps, clock skew 58.0 ps"
repeat-AB,84dae7f,global route,,,,,,,repeatability.rst,two clean clones of 5934b62 on one machine at 8 threads: same databases through 3_4_place_resized and different from detailed placement on (26646 cells); cause: scan swap removed its ties in address order
repeat-EF,84dae7f,global route,,,,,,,repeatability.rst,two clean clones of ea37fbb (ties removed in name order): same ids and free lists after the floorplan and the same 3_place 4_cts 5_1_grt and route.guide
hold-grt,84dae7f,global route,11.4,0,10.1,0,,18499,hold.rst,global route step on run v8's 4_cts.odb with repeated hold repair to 12 ps and a check after legalization: worst hold at FF -0.50 to +10.12 ps (flow SDC); shift at FF +5.20 ps
ecoD,84dae7f,ECO (refused),-3.0,,0.8,,4,,eco.rst,held route of 61 changed nets on run v8's routed database: 4 shorts against held wires; ECO refused
ecoE,84dae7f,ECO (refused),17.0,,-4.5,,0,,eco.rst,held route in rounds: round 2 with 4 freed held nets ended at 0; refused on 24 slew misses and hold -4.5 ps from near-limit driver repairs
ecoF,84dae7f,ECO,17.2,,4.9,,0,,eco.rst,committed stage on run v8's routed database: 3 cells and 7 nets changed; route 1.5 min 4.5 GB; all 68887 held nets exact
v9,84dae7f,GDS and sign-off,28.1,0.0,5.7,0,53,10395,run_v9.rst,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 6fe5d5b: global route hold +12.0 ps; before the ECO setup +27.6 ps hold +0.3 ps 55 slew misses; ECO 50 cells 72 nets in two held rounds, 70497 held nets exact; SIGNOFF FAIL on routing (53 markers) and drc (12) at ECO-routed nets; 26 checks pass; record not kept"
v9b,84dae7f,ECO,28.1,,5.7,0,,,repeatability.rst,"make signoff in a second clean clone of 6fe5d5b, started an hour after v9: same databases as v9 through 5_route and the ECO's 6_0_eco (cells first; wires compared on 25 December, equal); stopped by the session end before its sign-off"
v10,84dae7f,GDS and sign-off,27.4,,7.0,0,0,10395,run_v10.rst,"ECO stage of 07844fe on a copy of run v9's build (not a clean run): held round 71 nets, router 1 violation and 53 new checker markers, so full route in its own session 51 min 25.8 GB 0 violations; sign-off: routing and drc pass (pending rows removed), record fails on excepted endpoints 4254 against run v8's 6776; not recorded"
v11,84dae7f,GDS and sign-off,27.4,0.0,7.0,0,0,10395,release_1_1.rst,"release 1.1: make signoff SIGNOFF_FLAGS=--record in a clean clone of a6811d4, 8 threads: databases equal run v9's through detailed route (wires included); ECO held round 71 nets, 1 router violation and 53 new checker markers, so full route in its own session 51 min 25.8 GB 0 violations; after it setup +27.4 ps hold +7.0 ps 0 slews; SIGNOFF PASS, 28 checks; own reports, views and both ECO checks pass; final database equals run v10's (wires included); skew record passes on its netlist"
v11b,84dae7f,GDS and sign-off,27.4,0.0,7.0,0,0,10395,release_1_1.rst,"make signoff in a second clean clone of a6811d4 beside v11: same databases as v11 through detailed route (wires included) and the same ECO held round; its full route killed for memory while v11's sign-off run ran, so the routed database stood (FLW-0993) and sign-off failed electrical on 52 slew pins at SS; the other 28 checks passed, record among them against v11's record; its ECO run again alone (make final): full route 47 min 0 violations, 6_0_eco and 6_final equal to v11's with wires; make signoff-run then SIGNOFF PASS 29 checks, record passed, every figure equal to v11's but the RTL simulation time"
eco1-legalizer,84dae7f with eco/frla_config.patch,ECO route (dropped),,,,0,88,,eco.rst,"functional ECO of release 1.2 on a copy of run v11's build: 163 copied cells legalized beside their targets; held route round 1 ended at 88 violations (M2 shorts at new pins under held wires), a second round of the 87 named nets at 0 and 26 new checker markers; placement replaced by the site choice"
eco1,84dae7f with eco/frla_config.patch,GDS and sign-off,26.5,0.0,6.6,0,0,10402,eco.rst,"functional ECO of release 1.2 at c99a2b1 on a copy of run v11's build (base dump 57f584ce): 152 sinks changed, 176 cells added, 86 swept; site choice (held M2 over new cells 56.2 um against 167.7); held route in 5 rounds, 386 ECO nets and 6 held nets, 0 violations, 0 new markers, 70267 held nets exact, 16.8 min and 15.7 GB; no timing repair; SIGNOFF PASS frla_eco1, 30 checks, its own record"
v12,84dae7f,GDS and sign-off,27.4,0.0,7.0,0,0,10395,release_1_2.rst,"release 1.2, first part: make signoff SIGNOFF_FLAGS=--record in a clean clone of 7110b05, 8 threads, alone, 14:11 to 18:52 UTC: release 1.1's database rebuilt with the same dumps as run v11 at every stage (6_final 57f584ce); SIGNOFF PASS frla, 29 checks, record passed against run v11's; own reports, views and bad inputs pass"
v12-eco1,84dae7f with eco/frla_config.patch,GDS and sign-off,26.5,0.0,6.6,0,0,10402,release_1_2.rst,"release 1.2, second part of the same make: ECO stages on the rebuilt database, dumps equal run eco1's (6_final 0d6e9298); route 5 rounds, 13.4 min of rounds, 24.7 min with checks, 15.6 GB; 0 violations, 0 new markers; SIGNOFF PASS frla_eco1, 30 checks, record rows unchanged; own reports, views, read-back and bad inputs pass"
eco1-iter5,84dae7f with eco/frla_config.patch,ECO route (dropped),,,,0,,,release_1_2.rst,"eco/route.py of f4c80c5 with -droute_end_iter 5 on run v12's guided database, scratch copy: first round 3 violations, 8.2 min, 15.6 GB (the sixth iteration kept); stopped after round 2"
eco1-iter4,84dae7f with eco/frla_config.patch,ECO route (dropped),,,,0,4,,release_1_2.rst,"eco/route.py of f4c80c5 with -droute_end_iter 4 on run v12's guided database, scratch copy: first round 24 violations, 5.7 min, 7.6 GB; rounds 2 to 5 swing between the same 5 nets (8, 4, 7, 4 violations); not clean, 14.1 min"
v12b,84dae7f,GDS and sign-off,27.4,0.0,7.0,0,0,10395,release_1_2.rst,"second clean run of release 1.2's commit, first part: make signoff without --record in a clean clone of 7110b05, 8 threads, alone, 25 December 20:06 to 26 December 00:27 UTC: dumps equal run v12's at every stage (6_final 57f584ce), the same 539 and 53 markers of the base's held round; SIGNOFF PASS frla, 29 checks, record passed against run v11's; own reports, views and bad inputs pass"
v12b-eco1,84dae7f with eco/frla_config.patch,GDS and sign-off,26.5,0.0,6.6,0,0,10402,release_1_2.rst,"second part of run v12b's make: ECO dumps equal run v12's (6_final 0d6e9298); route 5 rounds naming the same nets, 12.7 min of rounds, 23.4 min with checks, 15.7 GB; 0 violations, 0 new markers; SIGNOFF PASS frla_eco1, 31 checks, record passed against run v12's rows; own reports, views, read-back and bad inputs pass"
v13,54f39f4,GDS and sign-off,2.3,0.0,5.8,0,0,10292,release_1_3.rst,"release 1.3's RTL (counter rule and four mends): make signoff SIGNOFF_FLAGS=--record in a clean clone of 54f39f4, 8 threads, 26 December 08:18 UTC, sign-off run ended 11:31: SIGNOFF FAIL frla, 28 passed, failed goals on die_area_um2 32790 (at least 32800; the die followed CORE_UTILIZATION and the smaller synthesized area); own clock-tree report failed core_clk insertion 361.3 ps and skew 99.0 ps at SS; ECO held round 1 violation and 44 new markers, so full route 58 min 26.3 GB 0 violations; rows of runs/signoff.csv not kept"
v14,54f39f4 (flow of 59590dd),detailed route (stopped at the ECO),5.4,,4.5,0,0,,release_1_3.rst,"make signoff SIGNOFF_FLAGS=--record in a clean clone of 59590dd, 8 threads, from 11:32 UTC: die 220.883 x 148.703 um as fixed; after the tree +10.7 ps, global route +9.1 ps and 0 overflow, detailed route 0 violations; routed core clock at SS 328.4 ps insertion, 65.4 ps skew (OpenRCX); before the ECO setup +5.4 ps, hold +4.5 ps, 143 slew misses; stopped by hand at 12:59 UTC at the start of the ECO because the ECO, sign-off and own reports could not finish in the time left"
v15,54f39f4 (commit 4ae61c4),GDS and sign-off,4.9,0.0,4.7,0,0,10257,release_1_3.rst,"release run of release 1.3: make signoff SIGNOFF_FLAGS=--record in a clean clone of 4ae61c4, 8 threads, alone, 26 December 13:29 to 17:34 UTC; routed database 5_route.odb byte-equal to run v14's (tree +10.7 ps, global route 0 overflow, detailed route 0 violations in 63 min); ECO before: setup +5.4 ps, hold +4.5 ps, 143 slew misses; held round 2 violations and 51 new markers, so full route 46 min 25.0 GB 0 violations; after: +4.9 ps, +4.7 ps, 0 misses; SIGNOFF PASS frla, 29 checks; core clock SS 329.2 ps insertion, 66.1 ps skew; own reports, views, read-back and bad inputs pass"
v16,dfd7cd7,GDS and sign-off,10.1,0.0,5.9,0,0,10186,release_1_4.rst,"release run of release 1.4 (each descriptor queue holds 127): make signoff SIGNOFF_FLAGS=--record in a clean clone of dfd7cd7, 8 threads, 26 December 19:22 to 22:56 UTC, function checks of the same commit beside it 19:22 to 19:28 on 4 cores; 60,643 cells synthesized; global route 0 overflow, +12.1 ps; detailed route 0 violations in 46 min, 25.9 GB; ECO before: setup +14.2 ps, hold +6.3 ps, 97 slew misses; held round 4 violations and 34 new markers, so full route 45 min 25.0 GB 0 violations; after: +10.1 ps, +6.5 ps, 0 misses; SIGNOFF PASS frla, 29 checks; hold at FF +5.9 ps on cfg_data[4]; clock slew 59.7 ps at TT (limit 60); core clock SS 304.1 ps insertion, 64.6 ps skew; own reports, views, read-back and bad inputs pass"
