run,commit,level,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth-1-lanes1,e59099f,rs_codec,synthesis,36161,582447,-0.58,-23.06,,,,LANES=1 for area only; 662052 um2 with scan flops; ideal clocks before repair
synth-1,e59099f,rs_codec,synthesis,45643,702840,-0.63,-49.56,,,,LANES=2; 786137 um2 with scan flops; ideal clocks before repair
synth-1,e59099f,edac_top,synthesis,62126,1227356,-1.51,-766.82,,,,own logic; 1462549 um2 with scan flops; rs_codec black box; ideal clocks before repair
place-1,080847a,rs_codec,place,46421,778604,-0.132,-1.457,0.049,,,scan flops swapped and stitched; 57.9% of rows placed
place-1,080847a,edac_top,place,93892,1730252,-1.653,-272.534,-0.296,,,partition as abstract; host streams and cross links in guides
groute-1,080847a,edac_top,global route,93892,1730252,-4.300,-1234.928,-0.296,311638,,no clock tree in this chain; overflow over 36% of the die
place-2,ad49f94,edac_top,place,91670,1710116,0.240,0.000,-0.289,,,bank registers at the SRAM pins and setup repair after legalization; abstract of the placed partition
groute-2,ad49f94,edac_top,global route,91670,1710116,-5.579,-1471.824,-0.286,377931,,no clock tree in this chain
route-1,ac7f1b6,rs_codec,final,49491,809222,0.107,0.000,0.014,0,0,SIGNOFF PASS; figures from the sign-off run (slow setup and fast hold at sign-off)
place-3,b606f40,edac_top,place,92073,1713160,0.214,0.000,-0.292,,,abstract and views of the routed partition; port buffers beside the partitions removed
groute-3,b606f40,edac_top,global route,92073,1713160,-1.868,-563.296,-0.286,675177,,no clock tree in this chain
cts-1,b606f40,edac_top,clock tree,102894,1872058,-0.794,-10.728,0.003,,,first plain tree; clk latency 3.03 to 3.26 ns
groute-4,b606f40,edac_top,global route,102894,1872058,-2.119,-1373.072,-0.261,785602,,from the tree
flat-1,b606f40,both,flat timing,,,-2.921,-1806.229,-1.133,,,func slow; top at global route from the tree; partition extracted
cts-2,0bce4a7,edac_top,clock tree,98904,1843093,-0.244,-2.520,-0.692,,,macros on their own branches; partitions behind five buffers
groute-5,0bce4a7,edac_top,global route,98904,1843093,-2.437,-1587.299,-1.200,730789,,from the tree
flat-2,0bce4a7,both,flat timing,,,-2.437,-1141.946,-0.202,,,func slow; func fast hold -0.268
place-4,1f351e5,edac_top,place,89928,1709130,0.246,0.000,-0.292,,,CI on a clean clone; scan enable tree of buf_16 upper levels held out of repair
groute-6,1f351e5,edac_top,global route,89928,1709130,-1.741,-453.391,-0.289,699175,,CI on a clean clone; no clock tree in this chain
route-2,1f351e5,rs_codec,final,49491,809222,0.107,0.000,0.014,0,0,SIGNOFF PASS again with the benches that reach the coverage bar
route-3,4b9f96b,rs_codec,final,49383,813069,0.171,0.000,0.016,1057,0,905.28 x 1353.24 um; SIGNOFF PASS; figures from sign-off; overflow at global route
columns-1,fa182d6,edac_top,global route,,,,,,287757,,working tree; first bank columns from the placement; spine open to logic
columns-2,fa182d6,edac_top,global route,,,,,,13517,,working tree; spine kept for the host port wires
columns-3,fa182d6,edac_top,global route,,,,,,17929,,working tree; channels 136.8 um as committed in b5186a3
route-4,b5186a3,edac_top,detailed route,93277,1796866,0.047,0.000,0.057,40170,1,first routed top; extracted figures after fill; global route from the tree
route-5,8206589,edac_top,final,274717,1906530,0.287,0.000,0.036,19950,0,extracted figures after the ECO; overflow at global route
flat-3,8206589,both,flat timing,,,0.261,0.000,0.030,,,func slow setup and func fast hold; shift slow +4.274 ns
synth-ideal-1,94dd64a,edac_top,global route,98507,1830196,-0.095,-0.095,-0.229,27464,,working tree; top synthesized against the partition's ideal-clock view; floorplan of 94dd64a
synth-tree-1,94dd64a,edac_top,global route,100693,1873007,-0.724,-41.819,-0.244,187501,,clean build of 94dd64a; top synthesized against the partition's built-tree view
foot-1,94dd64a,edac_top,detailed route,,,,,,20644,,working tree; five foot rows with port buffers left to the legalizer; router not converging (400k markers); stopped
foot-4,94dd64a,edac_top,final,268206,1939358,0.324,0.000,0.111,34029,0,working tree; buffers over their pins; foot kept from global placement; same final DEF as c5fef23
final-6,41a1693,rs_codec,final,,818666,0.373,0.000,0.036,1050,0,clean build; partition ECO for hold; extraction with via resistance
final-7,41a1693,edac_top,final,,1944991,0.286,0.000,0.113,43619,0,clean build; 1152 diodes at partition inputs; two ECO rounds; extraction with via resistance
flat-4,41a1693,both,flat timing,,,0.306,0.000,0.106,,,func slow setup and func fast hold; shift slow +4.369 ns and fast +0.106 ns
final-8,28cacb6,rs_codec,final,,818264,0.366,0.000,0.040,1050,0,clean build; partition sign-off SIGNOFF PASS (setup +0.252 ns hold +0.005 ns)
final-9,28cacb6,edac_top,final,277571,1936859,0.095,0.000,0.100,44624,0,clean build; top sign-off setup -0.117 ns hold +0.101 ns; fails slack antenna drc
flat-5,28cacb6,both,flat timing,,,-0.197,0.000,0.100,,,func slow setup on the rst_n bound to u_codec0; shift slow +4.367 ns
final-10,9bb7d28,edac_top,final,278047,1983148,0.262,0.000,0.102,41915,0,reset trees (leaves of 16) and abstract fixes; +0.165 ns with slow capacitance x1.12; sign-off timing and antenna: slack pass electrical fails on reset-tree fanout
flat-6,9bb7d28,both,flat timing,,,0.057,0.000,0.102,,,func slow setup; shift slow +4.277 ns; the rst_n bound now meets
final-11,50d5481,edac_top,final,275612,1986812,0.187,0.000,0.112,23241,0,reset tree leaves of 8 and three ECO rounds; +0.051 ns with slow capacitance x1.12; sign-off slack electrical corners parasitics antenna pass (setup +0.063 ns hold +0.113 ns)
flat-7,50d5481,both,flat timing,,,-0.342,-1.789,0.091,,,func slow setup on nine host-out ports budgeted from a u_codec0 register; shift slow +4.324 ns
final-12,40266e7,edac_top,final,275948,1960182,0.169,0.000,0.106,42918,0,working tree of 40266e7 with the host-out margin also in the timing-driven placement; -0.036 ns with slow capacitance x1.12; dropped
final-13,40266e7,edac_top,final,278212,1967229,0.122,0.000,0.115,41892,0,host-out margin 0.7 ns from the clock tree on; +0.004 ns with slow capacitance x1.12
flat-8,40266e7,both,flat timing,,,0.004,0.000,0.112,,,func slow setup with the top's SPEF scaled only; host-out ports +0.350 ns; shift slow +4.367 ns
flat-9,40266e7,both,flat timing,,,-0.140,-0.706,0.107,,,flat script of 07254bb (both levels scaled) on the build of 40266e7; partition to half-crossbar ends; shift slow +4.338 ns
final-14,07254bb,edac_top,final,275768,1995495,0.032,0.000,0.097,35875,0,partition views from its SPEF scaled by the corner factors; -0.011 ns with slow capacitance x1.12; sign-off slack 42 of 42
flat-10,07254bb,both,flat timing,,,0.002,0.000,0.101,,,func slow setup with both levels scaled (u_codec0 ch_tx_data ports); host-out +0.671 ns; shift slow +3.981 ns
final-15,2f4c8a3,rs_codec,final,99894,818264,0.366,0.000,0.040,1050,0,make signoff from a clean checkout; same final DEF as 07254bb; SIGNOFF PASS (setup +0.252 ns hold +0.005 ns)
final-16,2f4c8a3,edac_top,final,275768,1995495,0.032,0.000,0.097,35875,0,make signoff from a clean checkout; same final DEF as 07254bb; SIGNOFF PASS 30 passed (setup +0.045 ns hold +0.098 ns)
flat-11,2f4c8a3,both,flat timing,,,0.002,0.000,0.101,,,make signoff; func slow setup and fast hold; shift slow +3.981 ns; all four pass make flat-check
eco-trial-1,8d69a02,edac_top,final,275774,1995936,0.034,0.000,0.098,35875,,trial ECO eco_reset_crosstalk.tcl with ECO_ROUNDS=4; no reset net flagged for crosstalk; -0.087 ns with slow capacitance x1.12; flat func slow -0.101 ns; not in the flow
xtalk-1,6b02696+,edac_top,final,275416,1959111,0.116,0.000,0.104,42202,0,reset trees by pin with repeaters at 400 um and the partition's noise repair; -0.191 ns with slow capacitance x1.12; not kept (runs/reset_crosstalk.rst run 1)
xtalk-3,6b02696+,edac_top,final,275348,1959648,0.126,0.000,0.104,42202,0,as xtalk-1 with the ECO's area price 10; -0.123 ns scaled; not kept (run 3)
xtalk-7,6b02696+,edac_top,final,274080,1865412,0.139,0.000,0.082,32996,0,as xtalk-3 with estimates from the extraction rules; +0.073 ns scaled (run 7)
xtalk-10,6b02696+,edac_top,final,274158,1847139,0.064,0.000,0.113,34302,0,as the flow with repeaters 5 um from block edges; -0.241 ns scaled; not kept (run 10)
final-17,beab23f,rs_codec,final,99894,818274,0.336,0.000,0.040,1050,0,built in an empty build folder; SIGNOFF PASS 29 passed (setup +0.204 ns hold +0.005 ns); same final DEF at 3bd2c1c and SIGNOFF PASS again there; reset-noise PASS
final-18,beab23f,edac_top,final,273173,1866266,0.148,0.000,0.124,33119,0,built in an empty build folder; +0.066 ns with slow capacitance x1.12; same final DEF as run 9 of runs/reset_crosstalk.rst; SIGNOFF FAIL on electrical (4 pins over their slew limits)
flat-12,beab23f,both,flat timing,,,0.080,0.000,0.107,,,func slow setup and fast hold; shift slow +3.660 ns; all four pass make flat-check
final-19,3bd2c1c,edac_top,final,273146,1866640,0.148,0.000,0.124,33119,0,ECO last round: 11 scan-enable drivers upsized and one SRAM clock pin off the trunk; +0.066 ns with slow capacitance x1.12; SIGNOFF PASS 31 passed (setup +0.046 ns hold +0.121 ns)
flat-13,3bd2c1c,both,flat timing,,,0.081,0.000,0.107,,,func slow setup and fast hold; shift slow +3.660 ns; all four pass make flat-check
outline-a1,84bce10,rs_codec,final,72363,601980,0.311,0.000,0.053,,,attempt 1 (one lane and storage) at the floorplan rules of 3bd2c1c; 905.28 x 994.14 um
outline-a1,84bce10,edac_top,global route,94646,1617224,-0.968,-3.833,0.039,47531,,attempt 1; die 3988.32 x 2255.82 um 9.00 mm2 1.77:1; corridor 442.26 um
outline-a2,6536640,rs_codec,final,64249,538822,0.121,0.000,0.041,,,attempt 2 (unit area); 905.28 x 884.52 um
outline-a2,6536640,edac_top,global route,92668,1597479,-1.340,-7.334,0.071,65397,,attempt 2; die 3988.32 x 2146.20 um 8.56 mm2 1.86:1; corridor 442.26 um
outline-fp1,84bce10,edac_top,global route,97023,1645987,-0.988,-37.857,0.091,70749,,attempt 3 trial fp1 (working tree); die 4499.52 x 2036.58 um 9.16 mm2 2.21:1; corridor 347.76 um for cells; end bays 216 um
outline-c550,84bce10,edac_top,global route,89852,1580887,-0.344,-0.872,0.091,22648,,trial c550 (working tree); corridor 551.88 um; die 10.08 mm2 2.01:1
outline-c650,84bce10,edac_top,global route,95834,1649418,-0.670,-51.492,0.063,107858,,trial c650 (working tree); corridor 650.16 um; cross-link guide applied; empty box over the spine
outline-da,84bce10,edac_top,global route,100090,1682274,-1.123,-138.269,0.091,183133,,trial da (working tree); density 0.52 and routability-driven placement; host guides; dropped
outline-db,84bce10,edac_top,global route,96330,1684170,-0.711,-1.728,0.100,69581,,trial db (working tree); as da with corridor 551.88 um; dropped
outline-e1,84bce10,edac_top,global route,90649,1591775,0.407,0.000,0.100,8572,,trial e1 (working tree); no end bays (channels 180 um); corridor 551.88 um
outline-f4500,6536640,edac_top,global route,91697,1599403,0.455,0.000,0.100,3974,,"trial f4500 (working tree); corridor 582.12 um from 2,140 wires; die 4499.52 x 2176.44 um 9.79 mm2 2.07:1"
outline-f4700,6536640,edac_top,global route,93014,1604381,-1.158,-49.766,0.045,107902,,trial f4700 (working tree); die 4699.20 x 2142.42 um 10.07 mm2 2.19:1; cross-link guide applied
outline-g1,6536640,edac_top,global route,93320,1598646,-1.790,-89.839,0.058,108279,,"trial g1 (working tree); corridor 623.70 um from 2,286 wires; cross-link guide applied"
outline-h4500,6536640,edac_top,global route,91570,1605853,0.153,0.000,0.100,2679,,trial h4500 (working tree); guide removed; die 4499.52 x 2218.02 um 9.98 mm2 2.03:1
outline-h4700,6536640,edac_top,global route,89944,1579709,0.355,0.000,0.100,2723,,trial h4700 (working tree); guide removed; die 4699.20 x 2184.00 um 10.26 mm2 2.15:1
outline-f4500,6536640,edac_top,final,340493,1631420,0.236,0.000,0.139,,,trial f4500 routed to the end; 0 router markers at detailed route; +0.155 ns with slow capacitance x1.12
outline-w4500,78986b7,rs_codec,final,66101,540495,0.276,0.000,0.046,,,build kept at 4499.52 um; 1032.96 x 790.02 um
outline-w4500,78986b7,edac_top,detailed route,90920,1585464,0.327,0.000,0.073,,0,"build kept; global route +0.238 ns overflow 2,214"
outline-w4500,78986b7,edac_top,final,352014,1643346,0.363,0.000,0.137,,,build kept; die 4499.52 x 2233.14 um 10.05 mm2 2.01:1; +0.114 ns with slow capacitance x1.12; flat func slow -0.004 ns inside u_codec1
outline-w4700,6afffc5,edac_top,detailed route,89944,1579709,0.313,0.000,0.073,2723,206,die width 4699.20 um; half the markers at the pin edge of u_bank7.u_sram.u_high beside a column of the grid's via stacks; ECO extraction stopped
outline-w4700b,6afffc5,edac_top,detailed route,93518,1599481,0.000,0.000,0.095,1173,213,as outline-w4700 with partition growth 12% (working tree); the same SRAM pin edge; ECO extraction stopped
final-20,37e9b41,rs_codec,final,66117,540575,0.282,0.000,0.063,13,0,1032.96 x 790.02 um; +0.111 ns with slow capacitance x1.12; SIGNOFF PASS 28 passed (setup +0.139 ns hold +0.024 ns); overflow at global route
final-21,a1ca0b0,edac_top,final,354280,1635892,0.370,0.000,0.142,2005,0,die 4499.52 x 2233.14 um 10.05 mm2 2.01:1; +0.245 ns with slow capacitance x1.12; SIGNOFF OPEN 29 passed (setup +0.265 ns hold +0.143 ns) with the die-area goal open; overflow at global route
flat-14,a1ca0b0,both,flat timing,,,0.111,0.000,0.104,,,func slow setup and fast hold; shift slow +4.173 ns; all four pass make flat-check
release-1,60e60a5,rs_codec,final,66117,540575,0.282,0.000,0.063,,0,"release run from a fresh clone in an empty build folder; final DEF and GDS equal to those of a1ca0b0; +0.111 ns with slow capacitance x1.12; SIGNOFF PASS 29 passed (setup +0.139 ns hold +0.024 ns); release run SIGNOFF PASS"
release-1,60e60a5,edac_top,final,354280,1635892,0.370,0.000,0.142,2005,0,"release run; final DEF and GDS equal to those of a1ca0b0; +0.245 ns with slow capacitance x1.12; SIGNOFF OPEN 30 passed (setup +0.265 ns hold +0.143 ns) with the die-area goal open; overflow at global route"
release-1-flat,60e60a5,both,flat timing,,,0.111,0.000,0.104,,,"release run: func slow setup and fast hold; shift slow +4.173 ns; all four pass make flat-check"
stacks-0,68cc4ff,edac_top,global route,91062,1582228,0.181,0.000,0.100,1868,,"scratch trial from the placed netlist of a1ca0b0, flow of 68cc4ff; 2,005 after the first route, 1,868 before detailed routing (runs/outline.rst, Rail stacks and routing rounds)"
stacks-3,68cc4ff,edac_top,global route,89978,1569588,0.250,0.000,0.100,312,,"scratch trial: rail stacks of three cuts; 347 after the first route"
stacks-3-rounds,f0c48f1,edac_top,global route,89187,1567495,0.228,0.000,0.100,267,,"rail stacks of three cuts, 200 and 100 rounds; 248 after the first route; the build of f0c48f1 and 333b60b reproduce it"
f0c48f1-1,f0c48f1,edac_top,final,353445,1607932,0.297,0.000,0.137,267,0,"+0.017 ns with slow capacitance x1.12; sign-off slack FAIL -0.0004 ns on u_bank4.sram_wdata[103] behind a sg13g2_nand3_1 at 1.84 ns of slew; run stopped"
333b60b-1,333b60b,edac_top,final,353446,1608353,0.297,0.000,0.137,267,0,"last ECO round buffers 13 weak drivers; +0.109 ns with slow capacitance x1.12; SIGNOFF OPEN 29 passed (setup +0.069 ns hold +0.139 ns) with the die-area goal open; overflow before detailed routing; partition as in release 1.0 (SIGNOFF PASS 28 passed)"
333b60b-1-flat,333b60b,both,flat timing,,,0.109,0.000,0.104,,,"func slow setup and fast hold; shift slow +4.235 ns; all four pass make flat-check"
123a6e6-1,123a6e6,rs_codec,final,66228,541466,0.220,0.000,0.062,53,0,"scrub and flag mends; 1032.96 x 793.80 um (one row taller); +0.063 ns setup with slow capacitance x1.12 and +0.053 ns hold with fast x0.88; -0.644 ns at global route; SIGNOFF PASS 28 passed (setup +0.060 ns hold +0.021 ns), again at c4040e2"
123a6e6-1,123a6e6,edac_top,final,353503,1665372,0.404,0.000,0.120,502,0,"scrub and flag mends; 4499.52 x 2236.92 um; +0.309 ns setup with slow capacitance x1.12 and +0.133 ns hold with fast x0.88; -0.097 ns at global route; sign-off setup +0.335 ns hold +0.141 ns, gatesim failed on a bench fault and passed alone after its mend; full sign-off at c4040e2 SIGNOFF OPEN 29 passed with the die-area goal alone open (DRC 10669 s); overflow before detailed routing"
123a6e6-1-flat,123a6e6,both,flat timing,,,0.063,0.000,0.125,,,"func slow setup and fast hold; shift slow +3.816 ns; all four pass make flat-check"
fa15198-1,fa15198,rs_codec,final,70136,571175,0.392,0.000,0.065,0,0,"flush without a wait on the command port and held playback entries; 1032.96 x 835.38 um (11 rows taller); +0.132 ns setup with slow capacitance x1.12 and +0.050 ns hold with fast x0.88; -0.230 ns at global route with no overflow; SIGNOFF PASS 28 passed (setup +0.169 ns hold +0.025 ns) at 79ae785"
fa15198-1,fa15198,edac_top,final,352725,1700234,0.399,0.000,0.136,205,0,"flush without a wait on the command port; 4499.52 x 2278.50 um (1.97:1); +0.306 ns setup with slow capacitance x1.12 and +0.138 ns hold with fast x0.88; +0.228 ns at global route; overflow before detailed routing; sign-off at 79ae785 SIGNOFF FAIL 26 passed (setup +0.320 ns hold +0.138 ns), DRC deck past the 180-minute limit, LVS inside the partition and levels run before the partition's pass"
fa15198-1-flat,fa15198,both,flat timing,,,0.132,0.000,0.111,,,"func slow setup and fast hold; shift slow +4.415 ns; all four pass make flat-check"
c8c985f-1,c8c985f,rs_codec,final,69105,571690,0.206,0.000,0.062,63,0,"withdrawn read burst offered again after a scrub clear; 1032.96 x 835.38 um; +0.034 ns setup with slow capacitance x1.12 and +0.053 ns hold with fast x0.88; -0.421 ns at global route with overflow 63; SIGNOFF PASS 28 passed (setup +0.073 ns hold +0.027 ns) at 0bcfb65"
8c30505-1,8c30505,edac_top,final,351522,1609520,0.154,0.000,0.141,1127,0,"partition of c8c985f; reset-noise round in the ECO (2 cells resized); 4499.52 x 2278.50 um; +0.110 ns setup with slow capacitance x1.12 and +0.142 ns hold with fast x0.88; +0.213 ns at global route; overflow before detailed routing; sign-off alone at 56deac4 SIGNOFF OPEN 29 passed, die area open (setup +0.106 ns hold +0.141 ns, DRC 10451 s)"
8c30505-1-flat,8c30505,both,flat timing,,,0.034,0.000,0.097,,,"func slow setup and fast hold; shift slow +3.753 ns; all four pass make flat-check"
