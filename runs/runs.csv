run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-p1,detailed placement,65.8,0,-2.2,not run,not run,1923.9,15083,earlier tile RTL; a tie cell on every SI
tile-p2,detailed placement,71.6,0,-2.2,not run,not run,1922.7,15071,earlier tile RTL; SI ties shared in 5 um squares and split again by repair
tile-p3,detailed placement,80.2,0,-2.1,not run,not run,1846.7,13204,earlier tile RTL; SI tied to D
tile-p4,detailed placement,95.0,0,-1.6,not run,not run,1852.1,13206,first full tile RTL; outline 60.318 x 51.84 um
tile-p5,detailed placement,102.5,0,-1.6,not run,not run,1850.3,13202,first full tile RTL; barred cells applied from the floorplan on
tile-p6,detailed placement,59.3,0,-1.6,not run,not run,1849.6,13205,first full tile RTL; M6 ports spread over the free tracks
top-p1,detailed placement,59.2,0,-8.7,0,not run,1375.8,12196,first top floorplan on the tile's first placed views; worst path scan_en to tile 3 in the flow's mode; func +331.6
top-p2,detailed placement,21.1,0,-10.8,0,not run,1394.9,12428,same floorplan on the tile placed again; func and mbist +335.4 at op_ready
top-c1,clock tree trial,-201.5,-1255.0,-198.3,not run,not run,1400.6,12303,copy of top-p1; tile view without a tree gives its clk pin 645 fF and no insertion
top-p3,detailed placement,343.7,0,-7.9,0,not run,1384.7,12226,scan_en given the whole clk period in the flow's mode; worst path op_ready
top-c2,clock tree trial,299.1,0,15.0,not run,not run,1551.1,14137,copy of top-p3 with views of a trial tile tree; 2078 hold buffers; 122 ps skew
top-p4,detailed placement,339.0,0,-16.0,0,not run,1405.1,12082,SRAM column 6.48 um off the left tiles to widen the lane for their pins
top-p5,detailed placement,350.8,0,-7.6,0,not run,1382.5,12103,clean rebuild on the RTL after drain and TAP edits; worst path op_ready
top-p6,detailed placement,350.6,0,-16.8,0,not run,1366.0,11615,rows and spine straps 3.24 um off the tile and SRAM sides; no tile M6 pin faces a strap end
top-c3,clock tree trial,298.4,0,15.0,not run,not run,1540.3,13407,copy of top-p6 with views of a trial tile tree; 2074 hold buffers; 133 ps skew
tile-r1,detailed placement,71.0,0,-4.0,not run,not run,1848.0,13207,chains stitched after global placement; scan ports buffered
tile-r1,clock tree,43.5,0,15.0,not run,not run,1977.0,14624,own LVT tree with skew bound 20 ps; latency 144 to 152 ps; 1305 hold buffers
tile-r1,global route,36.1,0,15.0,0,not run,1981.0,14671,47 more hold buffers
tile-r1,detailed route,38.1,0,13.1,0,0,1981.0,14671,flow's report on extracted wires; hold at FF
tile-r1,sign-off,53.0,0,12.6,0,0,1981.0,14671,timing and layout checks pass; the whole run misses coverage and gatesim and mutants on the top's bench and RTL
top-r1,clock tree,226.7,0,13.4,not run,not run,not kept,not kept,final tile views; scan flops and chains; tree skew bound 25 ps; SRAM clock pins hung on tree nets; 2336 hold buffers
top-r1,global route,188.9,0,15.0,0,not run,not kept,not kept,1292 more hold buffers
top-r1,sign-off,240.3,0,-190.5,0,0,1925.7,not kept,timing and layout; hold in shift at reg_clk to clk D pins; six scan_in ports without buffer; drop 4.04% VDD and 2.89% VSS
top-r2,sign-off,274.7,0,13.1,0,0,1862.9,14497,M8 2 um at 6 um and M9 16 um; own SRAM clock buffers; only the drop fails: 2.39% VDD at SRAM 0
top-r3,sign-off drop,not run,not run,not run,not run,not run,not applicable,not applicable,M9 30 um wide: 2.20% VDD at SRAM 0
top-r4,detailed placement,209.0,0,not kept,0,not run,1572.0,not kept,SRAM 2 above tile 1's scan-in pins; scan check passes
top-r4,clock tree,172.7,0,15.0,not run,not run,1590.0,not kept,SRAM leads 35 to 48 ps; 2356 hold buffers; port registers within 7 ps of the mean
top-r4,global route,223.6,0,15.0,0,not run,1913.0,not kept,1763 repair buffers and 440 hold buffers; tightest spot 97%
top-r4,detailed route,231.4,0,12.7,0,0,1847.5,14286,flow's report at SS and FF with extracted wires
top-r4,sign-off,232.9,0,12.1,0,0,1847.5,14286,timing and layout checks pass; drop 1.46% VDD and 1.06% VSS; port skew 7.2 ps
top-r4,whole sign-off,232.9,0,12.1,0,3,1847.5,14286,drc fails M9.W.5: the 30 um M9 straps break the 2 um largest width; structure equiv rtl crossings gatesim levels record fail too
top-r5,sign-off drop,not run,not run,not run,not run,not run,not applicable,not applicable,M9 as bands of 2 um straps; the grid step kept every second one; 1.91% VDD at SRAM 0
top-r6,detailed placement,212.5,0,not kept,0,not run,1568.7,not kept,later RTL of the top; seven 2 um M9 straps at 4 um a band; M6 at 1.08 um over the SRAMs
top-r6,clock tree,165.1,0,15.0,not run,not run,1591.7,not kept,2370 hold buffers; SRAM leads 36 to 44 ps at SS after routing
top-r6,global route,206.2,0,15.0,0,not run,1910.7,not kept,1778 repair buffers and 259 hold buffers
top-r6,sign-off,291.0,0,13.3,0,0,1845.6,14113,timing and layout pass; drop 1.57% VDD and 1.33% VSS with 15 points a bump
tile-r2,whole sign-off,53.0,0,12.6,0,0,1981.0,14671,clean checkout at 2b0604d; SIGNOFF PASS with the record
top-r7,whole sign-off,243.7,0,13.3,0,0,1845.6,14107,clean checkout at 1cdb1b6 on tile-r2 and the grid of top-r6; 28 checks pass with slack ir drc lvs mutants levels; gatesim fails from two random starts on a tile assertion; mbist reset crossing fails; setup hold area and cells read from its rebuild at c2982b1 on this machine
flat-1,flat timing,45.9,0,13.1,not run,not run,not applicable,not applicable,top-r7 with eight tile-r2 tiles; every mode; setup at SS and hold at FF
tile-r3,sign-off timing,48.0,0,7.2,0,not run,1887.2,12915,margin 5 ps; chains regrouped by clock leaf after the tree; read slice and scan outputs driven for 18 fF; 208 hold buffers against 1352
top-r8,detailed route,not kept,0,not kept,0,not run,not kept,not kept,margin 5 ps and chains regrouped by leaf on tile-r3; 1196 hold buffers; 1445 global-route repair buffers
top-r9,detailed route,not kept,0,not kept,0,not run,not kept,not kept,link clock gate on an earlier tree net; 741 hold buffers; 1436 global-route repair buffers of which 600 on the read-slice returns
top-r10,detailed route,not kept,0,not kept,0,not run,not kept,not kept,router noise cures off: 1 global-route repair buffer and none in global placement; 949 hold buffers
top-r11,sign-off timing,252.7,0,5.5,0,not run,not kept,7799,link gate target by the derates of a hold check; 901 hold buffers; slack and electrical pass
top-r12,detailed route,not kept,0,not kept,0,not run,not kept,7944,reset bypass as kept cells; 822 hold buffers; reset cone check passes on the synthesized and routed netlists
top-r13,sign-off timing,234.1,0,4.8,0,not run,not kept,not kept,TAP reset released on tck; crossings pass; electrical fails: one scan port buffer at 320.5 ps and the three reset ports without a buffer; 1182 hold buffers
top-r14,sign-off timing,255.5,0,5.9,0,not run,1339.4,8014,reset port buffers and BUFx6f scan port buffers; link gate aimed 25 ps ahead; 905 hold buffers; slack electrical and crossings pass
top-r15,sign-off timing,252.9,0,-0.3,0,not run,not kept,not kept,link gate re-tapped before the SRAM clock buffers; SRAMs lead 17 to 40 ps again; 685 hold buffers; one scan-in path misses hold by 0.3 ps at FF
top-r16,sign-off timing,252.9,0,6.1,0,not run,1316.0,7776,one round of hold repair on the routed top's extracted wires added 5 buffers; slack electrical crossings and routing pass
tile-r4,whole sign-off,48.0,0,7.2,0,0,1887.2,12915,release run at 4a2ed20 from a clean checkout; rebuilds tile-r3 unchanged; SIGNOFF PASS with the record
top-r17,whole sign-off,252.9,0,6.1,0,0,1316.0,7776,release run at 4a2ed20 from a clean checkout; rebuilds top-r16 unchanged; SIGNOFF PASS with the record; own checks and hand-off pass
flat-2,flat timing,38.6,0,6.3,not run,not run,not applicable,not applicable,release run on top-r17 with eight tile-r4 tiles; every mode; setup at SS and hold at FF
eco-1,ECO whole sign-off,251.1,0,5.9,0,0,1346.9,8004,first ECO on top-r17; bench of 1.0 fails on the new ID; 8 SI pins over the slew limit behind the new flops; crossing list named count_q; frozen listed fill
eco-2,ECO timing and layout checks,251.2,0,6.0,0,not run,1351.2,8038,scan buffer after each new flop; electrical 19 of 19; frozen and crossings pass
eco-3,ECO whole sign-off,251.2,0,6.0,0,0,1351.2,8038,release 1.1 bench in the patch; SIGNOFF PASS mxu_top_updates with --record
flat-3,flat timing,38.6,0,6.2,not run,not run,not applicable,not applicable,eco-2 top with eight tile-r4 tiles; every mode; setup at SS and hold at FF
tile-r5,whole sign-off,48.0,0,7.2,0,0,1887.2,12915,release 1.1 run at 381713d from a clean checkout; rebuilds tile-r3 unchanged; SIGNOFF PASS comparing the record
top-r18,whole sign-off,252.9,0,6.1,0,0,1316.0,7776,release 1.1 run at 381713d; the 1.0 top rebuilt unchanged (top-r16); SIGNOFF PASS comparing the record
eco-4,whole sign-off,251.2,0,6.0,0,0,1351.2,8038,release 1.1 run at 381713d; ECO rebuilt unchanged (eco-3); SIGNOFF PASS comparing the record; own checks and hand-off pass
flat-4,flat timing,38.6,0,6.2,not run,not run,not applicable,not applicable,release 1.1 run on eco-4 with eight tile-r5 tiles; every mode
tile-r6a,whole sign-off,49.8,0,7.0,0,0,2094.2,not kept,first release 1.2 RTL (55ae3f1): operand and forward registers split by class; 3.833 mW INT8; placed at 66.6% and rejected by the floorplan check; record not compared
tile-r6b,power and floorplan,not run,not run,not run,not run,not run,not kept,not kept,scratch copy without the duplicated registers: 4.253/4.639/4.325 mW; placed at 62.2%; rejected
tile-r6c,power and slack,54.3,0,7.0,not run,not run,not kept,not kept,a443a7e: class gates on M1 M2 A1 and one slice gate; 4.068/4.419/4.196 mW; 61.2%; one gate 11.1 um from its flops
tile-r6,whole sign-off,54.2,0,8.1,0,0,1942.9,13475,065b578 with the tile's own bench: SIGNOFF PASS with --record; 4.138/4.460/4.241 mW; 61.2%; gates within 1.8 um of their flops
top-r19,whole sign-off,181.7,0,5.2,0,0,1335.0,8120,1.0 top rebuilt on tile-r6; record written; every check passed but levels (the tile's earlier run without its own bench had failed mutants); 63.32 mW
eco-5,whole sign-off,180.9,0,5.3,0,0,1371.0,8407,1.1 ECO on top-r19 after eco-5a to eco-5g (power recovery record); 287 cells added; record written; every check passed but levels as top-r19; 63.36 mW
flat-5,flat timing,44.9,0,5.6,not run,not run,not applicable,not applicable,eco-5 with eight tile-r6 tiles; every mode; setup at SS and hold at FF
tile-r7,whole sign-off,54.2,0,8.1,0,0,1942.9,13475,release 1.2 run at 3733d5c from a clean checkout; rebuilds tile-r6 unchanged; SIGNOFF PASS comparing the record
top-r20,whole sign-off,181.7,0,5.2,0,0,1335.0,8120,release 1.2 run at 3733d5c; the 1.0 top rebuilt on tile-r7 unchanged (top-r19); SIGNOFF PASS comparing the record
eco-6,whole sign-off,180.9,0,5.3,0,0,1371.0,8407,release 1.2 run at 3733d5c; ECO rebuilt unchanged (eco-5); SIGNOFF PASS comparing the record
tile-t900,sign-off timing,44.8,0,6.4,0,not run,1987.0,13882,release 1.3 trial: merged RTL on the 1.2 scripts at 1.111 ns; 62.2% placed (over) and 29.5% SLVT at placement (over); 15.5% SLVT routed; 4.773 mW at 900 MHz
top-t900,sign-off timing,101.1,0,5.2,0,not run,not recorded,not recorded,release 1.3 trial top on tile-t900; port skew 68.1 ps over 55.55 (link gate 25 ps ahead of the mean)
tile-t900a,final report,34.4,0,not run,0,not run,1972.0,13689,floorplan repair without setup margin; 62.1% placed and 27.8% SLVT at placement (both over)
tile-t900b,final report,36.6,0,not run,0,not run,1969.0,13737,floorplan repair at -60 ps (none); still 29.5% SLVT at placement: the swaps come from timing-driven placement
tile-t900c,final report,36.5,0,not run,0,not run,1974.0,13737,timing-driven placement keeps no resizing; 63.3% placed (over) with the floorplan's upsizing alone; 7.6% SLVT
tile-t900d,sign-off timing,46.2,0,2.8,0,not run,1992.0,13820,both: 61.7% placed and 9.8% SLVT at placement; hold only 2.8 ps at FF with 5 ps of hold margin; 185.2 ps at 1.25 ns
tile-t900e,sign-off timing,50.2,0,7.2,0,not run,1992.0,13837,tile-t900d with 10 ps of hold margin; 189.2 ps at 1.25 ns
top-t900a,clock tree,not run,not run,not run,not run,not run,not applicable,not applicable,link gate to the tree's mean and op_ready's registers to the spread's early end on the LVT tree; the check before routing failed: spread 62.7 ps at a mean of 332.5 ps
top-t900b,final report,148.3,0,not run,0,not run,27138.0,8117,as top-t900a with an SLVT tree: spread 53.3 ps before routing and 55.1 routed; 1053 hold buffers
top-t900c,sign-off timing,176.5,0,6.3,0,not run,27147.0,8409,on tile-t900e; op_ready's registers moved only above 270 ps (none moved); spread 2.3 ps before routing; 308.8 ps at 1.25 ns; port skew 6.1 ps
tile-r8,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3 development run at 5a1fab1 (tile-t900e): mxu_tile SIGNOFF PASS (record written); mxu_tile_900 +50.2 ps and 4.711 mW but the locked bench's reserved+updates_clear run fails at 1.111 ns; 4.205/4.467/4.232 mW at 800 MHz
top-r21,whole sign-off,308.8,0,6.3,0,0,1364.3,8409,release 1.3 development run at 5a1fab1: levels and unit power read the tile's 900 MHz run (67.96 mW); crosstalk estimate hold -3.4 ps at the top and -3.9 flat on scan inputs
top-r22,whole sign-off,310.4,0,6.9,0,0,1369.9,8473,b1b1b8f: 15 ps more hold on the scan inputs in the flow, each grade's tile run named; mxu_top SIGNOFF PASS (record written) at 63.93 mW; mxu_top_900 SIGNOFF OPEN (bench run listed) at +179.4 ps and 70.19 mW
tile-r9,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3 run at 3aabbc9 from a clean checkout; rebuilds tile-r8 unchanged; mxu_tile SIGNOFF PASS with --release comparing the record; mxu_tile_900 SIGNOFF OPEN (+50.2 ps; the locked bench's one run listed)
top-r23,whole sign-off,310.4,0,6.9,0,0,1369.9,8473,release 1.3 run at 3aabbc9; rebuilds top-r22 unchanged; mxu_top SIGNOFF PASS with --release comparing the record; mxu_top_900 SIGNOFF OPEN (+179.4 ps)
flat-6,flat timing,181.5,0,7.4,not run,not run,not applicable,not applicable,release 1.3 run: top-r23 with eight tile-r9 tiles; every mode at 800 MHz; at 900 MHz setup +42.5 and hold +7.4
tile-r10,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3.1 development run at bf9920c: corrected bench; rebuilds tile-r9 unchanged; mxu_tile and mxu_tile_900 SIGNOFF PASS with --release (+189.2 / +50.2 ps); mutants 26/30 and 17/20 at both grades (new control survivor 107 proved)
top-r24,whole sign-off,310.4,0,6.9,0,0,1369.9,8473,release 1.3.1 development run at bf9920c: rebuilds top-r23 unchanged; mxu_top and mxu_top_900 SIGNOFF PASS with --release (+310.4 / +179.4 ps); both counter clear faults caught at each grade; mutants 29/30 and 18/20
tile-r11,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3.1 run at a1b0bdc from a clean checkout; rebuilds tile-r9 unchanged; mxu_tile and mxu_tile_900 SIGNOFF PASS with --release comparing the record (+189.2 / +50.2 ps); mutants 26/30 and 17/20 at both grades
top-r25,whole sign-off,310.4,0,6.9,0,0,1369.9,8473,release 1.3.1 run at a1b0bdc; rebuilds top-r23 unchanged; mxu_top and mxu_top_900 SIGNOFF PASS with --release comparing the record (+310.4 / +179.4 ps); both counter clear faults caught at each grade
flat-8,flat timing,181.5,0,7.4,not run,not run,not applicable,not applicable,release 1.3.1 run: top-r25 with eight tile-r11 tiles; every mode at 800 MHz; at 900 MHz setup +42.5 and hold +7.4
tile-r12,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3.2 development run at 96c7c13: tile RTL unchanged; rebuilds tile-r9 unchanged; mxu_tile and mxu_tile_900 SIGNOFF PASS without --release (+189.2 / +50.2 ps); record compared 19/19
top-r26,whole sign-off,286.2,0,6.0,0,0,1381.5,8633,release 1.3.2 development run at 96c7c13 with --record: handshake mends laid out again; mxu_top and mxu_top_900 SIGNOFF PASS with the record written, not compared (+286.2 / +164.1 ps); mutants 28/30 and 18/20 (new survivors 2 proved and 14 killed after)
tile-r13,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3.2 run at 012b0a4 from a clean checkout; rebuilds tile-r9 unchanged; mxu_tile and mxu_tile_900 SIGNOFF PASS with --release comparing the record; mutants 26/30 and 18/20 at both grades
top-r27,whole sign-off,286.2,0,6.0,0,0,1381.5,8633,release 1.3.2 run at 012b0a4: rebuilds top-r26; mxu_top and mxu_top_900 SIGNOFF PASS with --release comparing the record; five faults caught; mutants 29/30 and 18/20; crosstalk estimate failed: scan_in[16] hold -1.4 ps at factor 0
flat-9,flat timing,181.5,0,6.2,not run,not run,not applicable,not applicable,release 1.3.2 run: top-r27 with eight tile-r13 tiles; at 900 MHz setup +42.5; crosstalk estimate at factor 0 held -10.9 ps on scan_in[16]; make signoff exit 2
top-r28,whole sign-off,289.7,0,6.1,0,1,1384.9,not recorded,development run at f9dcc63 (scan inputs hold margin 35 ps in the flow): mxu_top and mxu_top_900 SIGNOFF FAIL on routing and drc (one V5 cut spacing at 70.28 107.70 um); reverted
tile-r14,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3.3 development run at d8bbf15: tile RTL unchanged; rebuilds tile-r9 unchanged; mxu_tile and mxu_tile_900 SIGNOFF PASS without --release (+189.2 / +50.2 ps); record compared
top-r29,whole sign-off,265.3,0,6.7,0,0,1374.5,8573,release 1.3.3 development run at 5a287f6 with --record (record not kept): reset mends and 40 ps scan-input hold margin laid out; SIGNOFF FAIL on crossings (early reg_clk reset into u_register_port.u_sync_request) and on power/ir/levels/goals (no tile run yet); routing and DRC passed at both grades
top-r30,whole sign-off,265.3,0,6.7,0,0,1374.5,8573,release 1.3.3 development run at 5bd89fa with --record: the same layout as top-r29 with the crossing listed; mxu_top and mxu_top_900 SIGNOFF PASS with the record written (+265.3 / +169.4 ps); mutants 29/30 and 17/20 (control 97 killed after by bcea728); crosstalk estimate passed (worst hold at factor 0 +1.7 ps); own checks passed (flat +181.5 / +42.5 ps, hold +6.6 ps)
tile-r15,whole sign-off,189.2,0,7.2,0,0,1973.5,13837,release 1.3.3 run at 39bbfcb from a clean checkout; rebuilds tile-r9 unchanged; mxu_tile and mxu_tile_900 SIGNOFF PASS with --release comparing the record; mutants 26/30 and 18/20 at both grades
top-r31,whole sign-off,265.3,0,6.7,0,0,1374.5,8573,release 1.3.3 run at 39bbfcb: rebuilds top-r30; mxu_top and mxu_top_900 SIGNOFF PASS with --release comparing the record; five faults caught; mutants 29/30 and 18/20; crosstalk estimate passed (hold at factor 0 +1.7 ps); make signoff exit 0
flat-10,flat timing,181.5,0,6.6,not run,not run,not applicable,not applicable,release 1.3.3 run: top-r31 with eight tile-r15 tiles; at 900 MHz setup +42.5; crosstalk estimate passed at both grades; make signoff exit 0
