run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
S1,working tree before 634f83b,tsa_band,synthesis,,,,,,6291,52483,,COEF_WIDTH 12; Kogge-Stone adders and the abc speed script
S2,working tree between 634f83b and cff0b02,tsa_band,synthesis,,,,,,4124,30771,,COEF_WIDTH 10; Booth and Han-Carlson; unit synthesis outside the flow
S3,working tree between 634f83b and cff0b02,tsa_band,synthesis,,,,,,4288,32064,,COEF_WIDTH 12; as S2
S4,working tree between 634f83b and cff0b02,tsa_band,synthesis,,,,,,4529,33680,,COEF_WIDTH 14; as S2
P1,cff0b02 with the flow before 7947f99,tsa_band,placement,-6.8,-60.2,-8.3,,,6236,47812,46.7,Kogge-Stone adders and the abc speed script; cells include 3039 taps
P2,cff0b02 with the flow before 7947f99,tsa_band,placement,-6.5,-118.5,-8.3,,,5759,42093,44.3,Booth and Han-Carlson with abc's delay script; 4 threads
T1,working tree before 7947f99,tsa_top,placement,-110.4,-183.2,-1.0,,,2095,19647,,views of an older partition placement; reset path to u_band3
C1,7947f99,tsa_band,placement,-8.9,-139.2,4.3,,,5765,42127,44.3,CI flow run; detector cross products
C1,7947f99,tsa_top,placement,-134.8,-253.9,1.7,,,2103,19708,40.4,CI flow run; reset synchronizer to u_band1 rst_n
C2,9c36499,tsa_band,placement,-7.8,-224.1,4.3,,,5766,42139,44.3,CI flow run; rst_n to the output register and detector cross products
C2,9c36499,tsa_top,placement,-26.8,-42.7,-1.0,,,2096,20306,40.3,CI flow run; reset synchronizer to u_band1 rst_n
C3,c856260,tsa_band,placement,-28.8,-2339.8,4.2,,,,,,CI flow run; partition code as in C2 but a different result; max slew misses on cloned cells
C3,c856260,tsa_top,placement,-1.2,-1.2,-2.1,,,,,,CI flow run; dense M9 over the splitter
S5,4140b70,tsa_band,synthesis,,,,,,8097,38713,,delay-wrap correction; detector one pair per cycle (16369 cells) and loop with the serial turn-back multiply (3681); flow synthesis script of f4d03ac
B1,4140b70 with the flow before 173aff8,tsa_band,placement,-90.8,-2337,4.2,,,,42741,45.9,new detector pair select with 416 loads; repair_design chain of 20 buffers
B2,4140b70 with the flow before 173aff8,tsa_band,placement,-7.4,-85.2,4.1,,,,42061,45.6,fanout limit 24 before repair; port buffers after global placement
B4,4140b70 with the flow before 173aff8,tsa_band,placement,-6.1,-84.4,,,,,,,SRAMs moved onto the M4 tracks
B4,4140b70 with the flow before 173aff8,tsa_band,cts,-22.4,-378,9.0,,,6559,47584,48.4,2402 hold buffers; SRAM clock pins on the register tree
B5,173aff8,tsa_band,global route,-31.4,-844.5,9.0,0,,6665,48526,48.9,layer adjustments M2 0.45 M3 0.3 M4 0.05 M5 0.05; -114.4 before repair
T2,4140b70 with the flow before 173aff8,tsa_top,placement,-43.9,-199,2.6,,,,19509,,views of placed partition B4; cfg_addr to u_band1 at 422 ps
T3,173aff8,tsa_top,placement,0.0,0.0,-4.7,,,,22796,,150 ps slew limit on top nets; 354 slew misses on wires across u_band1 and u_band3
T3,173aff8,tsa_top,cts,-128.9,-882.2,9.9,,,,,,clock-tree views of partition B4; hand-built partition branch; 366 slew misses
B6,e52a0a2 with core 179.118 x 108.540,tsa_band,global route,-136.1,-14858,,0,,,,,first routing before repair; M3 adjustment 0.5; stopped
B7,e52a0a2 with core 179.118 x 129.870,tsa_band,global route,-5.2,-18.6,9.6,0,,6655,48688,40.9,detailed route reached 49 violations in its fifth iteration and was killed out of memory
B8,e52a0a2 with core 179.118 x 129.870 and density 0.48,tsa_band,placement,,,,,,,,,stopped in the clock tree
B9,e52a0a2 with density 0.48,tsa_band,cts,-96.0,-6355.5,9.8,,,,,,rst_n from the west pins to the output registers on the east edge
B10,e52a0a2,tsa_band,cts,-1.5,-3.1,3.5,,,,,,
B10,e52a0a2,tsa_band,global route,-8.1,-31.5,9.9,0,,6682,48881,40.8,
B10,e52a0a2,tsa_band,final,-1.6,-1.6,-6.2,0,2,6682,48881,40.8,flow's own extraction and timing; 2 M4 spacing misses at abutted buffer SRAMs after 64 iterations (116 minutes)
T4,e52a0a2 with the top flow before 324b507,tsa_top,global route,38.8,0,7.2,0,,,,,views of B7 at the clock tree; 246 slew misses over 150 ps
T5,e52a0a2 with the top flow before 324b507,tsa_top,global route,25.7,0,7.5,0,,,,,crossing buffers at the driving end; 106 slew misses over 150 ps; detailed route stopped
T6,324b507,tsa_top,global route,51.6,0,10.0,0,,,,,views of B10 at the clock tree; 345 slew misses over 150 ps; none over 320 ps
B10,3e305dc,tsa_band,signoff,-1.56,-1.56,-6.2,0,2,6582,,40.8,SIGNOFF OPEN: 23 checks pass; routing ir slack electrical open in signoff/pending; IR VDD 0.436% VSS 0.553%
B11,2261917,tsa_band,final,3.8,0,4.3,0,2,6683,48901,40.8,B10's routed database through the ECO stage: 15 hold buffers; 6 resized cells; scan_out port buffers; detailed route again in 51 minutes
B11,9bd28ef,tsa_band,signoff,3.97,0,3.89,0,2,6584,,40.8,SIGNOFF OPEN: 25 checks pass; routing and ir open in signoff/pending; IR VSS 0.553%; mutants 93.3% and 90%
T6,324b507,tsa_top,final,-26.9,-26.9,-2.6,0,0,2854,26171,89.5,detailed route 0 violations in 93 minutes at 4 threads; timed on the final partition views of B11; 298 slews over 150 ps
T7,b556f48 with the ECO thread setting of 11b599c,tsa_top,eco,,,,,,,,,ECO of T6 repaired setup to +7.7 ps in its estimate; its detailed route stopped on DRT-1231 after 42 minutes
T6,11b599c,tsa_top,signoff,-26.4,-26.4,-2.6,0,0,2638,,89.5,first full run SIGNOFF FAIL with 22 checks passed before the top's rows were written; IR 2.242%
T6,11b599c,tsa_top,signoff,-26.4,-26.4,-2.6,0,0,2638,,89.5,second full run SIGNOFF OPEN: 23 checks pass; slack electrical equiv rtl drc open in signoff/pending; levels open with the partition; IR 2.242%; mutants 93.3% and 95%
B12,165fa55,tsa_band,global_route,-5.2,-114.7,,3534,,6042,41787,50.3,54% core; band buffer pairs 22 um back facing apart; tables staggered; stopped in overflow rounds; figures at place and from a 4-iteration global route
B13,165fa55,tsa_band,global_route,-10.9,-149.4,,4858,,6063,42220,50.4,as B12 with band buffer pairs facing a 12 um channel; stopped in overflow rounds; 93% of the overflow over the tables
B14,79c7c02,tsa_band,global_route,-6.4,-143.6,,2734,,6046,42015,50.3,tables in one row on the south edge; M5 straps at 2.7 um; stopped after five overflow rounds; overflow from a 2-iteration global route
B15,79c7c02,tsa_band,global_route,-7.8,-135.3,,,,6041,41960,50.3,B14 with routability-driven placement; stopped after five overflow rounds
B16,79c7c02 with the corner arrangement,tsa_band,global_route,-25.2,-323.0,10.0,0,,6568,47333,53.3,SRAM pairs in the four corners facing channels; pins between the corners; no overflow; carried to detailed routing
B17,79c7c02 with the corner arrangement,tsa_band,global_route,,,,0,,6013,41673,50.2,B16 with routability-driven placement; no overflow; not carried further (figures at place)
T8,ECO script of 6c076c1 without its slew limit and fallback on T6's routed database,tsa_top,eco,,,,,110,,,,ECO test: 138 slew buffers at 150 ps; incremental route hit DRT-1231 on the scan enable net again; retry passed it and then held 110 spacing misses for 60 iterations (98 min at 8 threads)
T9,b3f063e,tsa_top,global_route,-4.3,-9.0,9.7,0,,,,,top on B16's clock-tree views; die 428.598 x 216.810 um; 235 slews over 150 ps on held double-width crossings; detailed route stopped after 121 min at 50% of its first pass
T10c,working tree after ea137e5 (M6 and M7 at 0; no wide rule),tsa_top,global_route,5.5,0.0,9.6,0,,,,,top on B16's clock-tree views; crossings over 320 ps 6 (T9 121); feeds inside budget; out_* u_band0/2 669/668 and rsp_valid u_band3 479 over budget
B16e,859b38c,tsa_band,finish,-11.1,-129.9,6.1,,0,6492,,,ECO routed every net from guides after DRT-1231 (69 min at 8 threads); sign-off at ea137e5: setup/func/SS -11.2 ps rst_n to u_output; ir 0.193% VDD; 26 checks pass
T10,fed51a6,tsa_top,route,42.0,0.0,9.0,0,1,,,,slack figures at global route; top on B16's final views; crossing buffers drive the output ports; 58 min of detailed routing at 8 threads; one spacing miss between the clk and bin_sob pins on M6 left after 64 iterations
B18,d4ad47c (branch band-b18),tsa_band,route,-0.7,-0.7,0.1,0,0,6566,47277,53.3,budgets of rst_n 400 rsp 520 reply_ready 450; scan outputs with port buffers; repair margin 10 ps; global route +4.6/+9.0; detailed route 83 min at 8 threads
B18e,e014230 (branch band-b18),tsa_band,finish,-3.3,-5.3,-30.0,,,6566,47277,53.3,ECO of one threshold swap saved without a detailed route; sign-off: six open nets at the swapped cell; setup -2.1 ps rst_n; shortcut withdrawn in 87d6e96
T11,5f7ccf1,tsa_top,finish,-22.6,-22.6,6.7,0,0,2698,24774,,three free M6 tracks by clk; route 53 min at 8 threads to 0 violations; ECO route did not converge (71-75 violations) and was stopped; finished with ECO_REPAIR=0; sign-off read partition views rewritten under it
B19a,4d6278b (clean clone),tsa_band,global_route,3.3,0.0,9.9,0,,,,,partition reset and read address registered inside; cfg_* budget 420: worst path cfg_addr[5] into the write-decode clock gate (clock 127 ps ahead of the mean); stopped at the start of detailed routing and rebuilt at 390 (B19)
B19b,44878d8 (clean clone),tsa_band,global_route,-0.1,-0.1,9.8,0,,,,,cfg_* budget 390: cfg_valid into the table queue's entry clock gate (OR4x2 driving 21 fF across the partition) -0.1 ps and the write decode into setting gate 6 +3.2 ps; repair did not touch the clock-gate enable paths; stopped and rebuilt at 360 (B19)
B19,33dda23 (clean clone; make signoff),tsa_band,finish,14.6,0.0,5.9,0,0,6472,44552,53.2,cfg_* 360 ps; global route +2.5/+9.9 (table queue strobe into its clock gate); detailed route 94.5 min at 8 threads to 0 violations; extracted +2.7/+5.9 so the ECO had nothing to mend; sign-off 24 pass; fail clocks (TT clock slew 67.7 ps at 10 table registers) electrical (4 pins 320.7 ps) structure (stale allowance)
B20,c882b03 (branch table-queue-reg; empty build),tsa_band,finish,26.6,0.0,3.8,0,0,6518,44981,53.5,table write registered before the table queue; global route +4.8/+8.5 with the cfg inputs at +53.9; detailed route 97 min at 8 threads to 0 violations; extracted +5.6/+3.8 so no ECO; sign-off at 37a48a7: all checks pass but clocks (TT clock slew 79.4 ps at 4 table write registers) and record (not recorded)
B21,48531de (branch band-b21; empty build),tsa_band,global_route,-10.5,-64.7,-33.1,0,,,,,"B20 with clock leaves split again after repair at CTS and global route and 20% slew margin: the global-route split moved single pins off high tree nets (clk_regs and level 0) after hold repair, so hold -33.1 ps at SS; withdrawn, not routed"
T12,33dda23 (clean clone; make signoff) and e388ada (hand-off and sign-off),tsa_top,finish,33.9,0.0,7.9,0,0,,,,"top on B19's final views; global route +114.4/+10.0; detailed route 55 min at 8 threads to 0 violations; extracted +33.9/+7.9 so no ECO; every port class inside its partition budget (far feeds 321 of 350 ps, cfg 336.5 of 360 ps)"
B22,d8f7f3e (branch band-b22; empty build),tsa_band,global_route,5.9,0.0,5.6,0,,,,,main's RTL with clock leaves over 60 um split after the tree and again after repair (leaves only); the tree stage on B20's placement gave 39.6 ps of clock slew at most; at global route the estimate still gave 91.4 ps at u_config.table_data[0] and 66.6 ps at a detector clock gate; stopped at the start of detailed routing at the end of this pass
B23,441c6e8 (clean clone beside the lock; make signoff),tsa_band,finish,20.7,0.0,1.2,0,0,6523,45044,53.5,clock end pins beyond 40 um from their buffer moved to a copy of it (f157ba2); global route +7.9/+9.9 with TT clock slew 34.1 ps at most; detailed route 65 min at 8 threads to 0 violations; extracted +14.9/+1.2 so no ECO; sign-off PASS (28 checks) and --release PASS; TT clock slew 32.4 ps
T13,441c6e8 (clean clone beside the lock; make signoff),tsa_top,finish,87.8,0.0,7.3,0,0,2513,18188,,top on B23's final views; global route +106.7/+9.4; detailed route 35 min at 8 threads to 0 violations; no ECO; sign-off PASS (29 checks); flat timing fails hold at the bin inputs (-7.2 ps SS and -7.5 ps FF) because the tree balance counted from the partitions' latest register and the routed partition branch was 45 ps faster than estimated; three port classes over their partition budgets at the final stage
B24,2b75635 (clean clone beside the lock; make signoff),tsa_band,finish,20.7,0.0,1.2,0,0,6523,45044,53.5,same placement tree and global route as B23; detailed route 45 min at 8 threads to 0 violations; no ECO (it counted only negative slack); sign-off PASS (28 checks) and --release PASS (29); flat timing of the block reads the table SRAM address pin at -0.4 ps in u_band2
T14,2b75635 (clean clone beside the lock; make signoff),tsa_top,finish,133.1,0.0,7.1,0,0,2492,17899,,tree balanced on the partitions' mean register latency (4450157): top registers 410.9 ps against partition registers 457.3 ps at the tree stage; global route +114.5/+10.0; detailed route 38 min to 0 violations; no ECO; every port class inside its partition budget; sign-off FAIL on electrical alone (324 ps at u_config._2714_/A2 at the end of a 202 um response crossing; limit 320); flat hold at the bin inputs +21.3 ps at SS
B25,b975e2d (B24's routed database in a copy of its build),tsa_band,finish,14.0,0.0,5.6,0,0,6523,45046,53.5,ECO counts hold under its 5 ps margin (054bb43) and routes every net anew once it changed a cell (b975e2d): 2 hold buffers; all 45247 nets routed from their guides in 50 min at 8 threads to 0 violations; sign-off PASS (28 checks); TT clock slew 35.2 ps
T15,2b75635 with the crossing hook of 0962b5e (T14's build from global placement),tsa_top,finish,132.5,0.0,5.5,0,0,2497,17954,,on B24's final views; each of the 66 response crossings ends in a BUFx4 west of the near partition; detailed route 47 min at 8 threads to 0 violations; no ECO; sign-off PASS (29 checks) with the worst slew 311.3 ps at a landing buffer; routed partition clock pins 161.0 to 167.4 ps against 206.3 to 206.7 estimated; flat timing PASS with B24 (hold +0.2 ps at FF) and with B25 (hold +4.7 ps at FF)
T16,b975e2d (on B25's views in a copy of B24's build),tsa_top,finish,133.0,0.0,5.3,0,0,2499,,,"top of the current flow from floorplan on B25's views; ECO saw 11 slews over 320 ps on held crossings and changed nothing; sign-off FAIL on electrical alone (321.3 ps at crossing_buffer664/A, a landing buffer's input at the end of a held response crossing); own checks not finished when work stopped"
T17,d3b751b (T16's build from global placement; on B25's views),tsa_top,finish,129.3,0.0,6.1,0,0,,,,66 response crossings with a non-default rule of 3x M6 spacing; detailed route 63 min at 8 threads to 0 violations; ECO upsized 2 cells of the reset tree for rst_n into u_band3 (-2.6 ps before) and routed all 20025 nets from their guides in 62 min to 0 violations; worst crossing or landing buffer input 155.9 ps (T16 321.3 ps); sign-off PASS (30 checks) without --record
B26,d3b751b (clean clone; make signoff from an empty build),tsa_band,finish,14.0,0.0,5.6,0,0,6523,45046,53.5,"same figures as B25; detailed route 28 min at 8 threads; ECO 2 hold buffers and every net routed from its guides in 25 min; sign-off PASS (28 checks), --release PASS (29)"
T18,d3b751b (clean clone; make signoff from an empty build) and 34b5984 (sign-off rerun),tsa_top,finish,129.3,0.0,6.1,0,0,2506,18045,,"same figures as T17; sign-off FAIL at d3b751b on the stale pending row alone; at 34b5984 on the same build SIGNOFF PASS (29) and --release PASS (30); worst crossing input 129.8 ps; own checks 9 of 9 (flat hold +4.7 ps at FF)"
B27,ef10198 (release 1.0; clean clone; make signoff from an empty build),tsa_band,finish,14.0,0.0,5.6,0,0,6523,45046,53.5,"release run; same figures and picture as B26; detailed route 47 min at 8 threads; ECO 2 hold buffers and every net routed from its guides in 45 min; sign-off PASS (28 checks), --release PASS (29)"
T19,ef10198 (release 1.0; clean clone; make signoff from an empty build),tsa_top,finish,129.3,0.0,6.1,0,0,2506,18045,,"release run; same figures as T18; detailed route 53 min at 8 threads; ECO upsized 2 reset-tree cells and routed all 20025 nets in 55 min; sign-off PASS (29 checks); worst crossing input 129.8 ps at TT; 11 pins over 320 ps in the flow's report (ports and partition pins, not judged by sign-off)"
T20,0ed270a (T19's synthesis on B27's final views; own build folder),tsa_top,global_route,-50.0,-613.1,10.0,0,,,,,"spacing rule of 3x M6 spacing on all 621 feed and output crossings: 173 of 555 newly spaced nets routed round the partitions on M2 and M3; wirelength 451190 um (T19 405047); 214 slews over 320 ps by estimate; stopped"
T21,working tree after 0ed270a (T20's build folder from floorplan),tsa_top,global_route,113.8,0.0,10.0,0,,,,,"feeds and responses spread over the row in pin order, each feed ending in a BUFx4 beside the far partition (1041 crossing buffers); wirelength 408359 um; 155 of 653 spaced nets with more than 40 um on M2 to M4 along the die edge or the channel; stopped"
T22,working tree (T21 with the spacing rule given to detailed routing only),tsa_top,route (stopped),114.6,0.0,10.1,0,,,,,"first pass of detailed routing at 50% after 37 min with 2933 violations (T19's whole route 53 min); stopped"
T23,working tree (T22 with a tenth of M2 and M4 in the channel and along the die edges),tsa_top,global_route,114.3,0.0,10.1,0,,,,,"the same held wires still went round through the gcells on the partition edges; not kept"
B28,9d4c258 (B27's synthesis; main build folder),tsa_band,route,-11.4,-58.1,5.8,0,0,,,,"output registers held between the east table pairs: output group at placement +106.4 ps (B27 +91.0); after routing -11.4 ps on 19 output registers from rst_n through the test-mode reset select; ECO stopped (RSZ-0074)"
T24,d511b06 (T19's synthesis on B27's final views; own build folder),tsa_top,finish,79.6,0.0,6.8,0,0,,,,"spacing rule on the 66 response crossings only; feeds and responses spread at least 18 um from the partition edges; west partitions' ports in the middle of the east edge; all 621 feed and output crossings on M6 at global route; detailed route 63 min at 8 threads to 0 violations; ECO had nothing to mend; worst slew 259.5 ps (landing buffer input), ports 207.7 ps, partition pins 162.9 ps on the flow's final parasitics at SS; feed budgets of u_band1 and u_band3 over by 22.2 and 19.2 ps, cfg of u_band1 by 55.9 ps"
B29,df5266c (B28's synthesis from its floorplan; main build folder),tsa_band,finish,-47.3,-596.2,4.6,0,0,6692,,54.0,"output registers between the east table pairs with the test-mode reset path cut in the flow; detailed route 67 min, ECO 3 cells resized and 2 hold buffers, all 46096 nets routed anew in 56 min to 0 violations; output group +82.2 ps (B27 +64.4); reply_valid to out_x[43] -47.3 ps at SS; region and cut taken out again (713cb19, c35e38c)"
B31,4f2fdf1 (stages of 5a0cc06; clean clone; make signoff from an empty build),tsa_band,finish,7.0,0.0,6.4,0,0,6541,45281,53.6,"wrap flag mend; detailed route 60 min at 8 threads; ECO 1 hold buffer and every net routed from its guides in 62 min; sign-off FAIL on clocks (port skew 46.2 of 45.45 ps at SS on the east output registers, clock slew 84.8 of 60 ps at TT on one rotator register), both then pending: OPEN (27 checks passed)"
T26,4f2fdf1 (stages of 5a0cc06 on B31's final views; clean clone; make signoff from an empty build),tsa_top,finish,91.5,0.0,7.3,0,0,2536,18359,,"T24's floorplan and crossings; detailed route 57 min at 8 threads to 0 violations; ECO had nothing to mend; worst slew 270.7 ps (landing buffer input), output ports 200.9 ps, partition pins 155.8 ps at SS; feed of u_band1 401.8 and u_band3 408.6 of 350 ps, cfg of u_band1 414.2 of 360 ps, reply_data of u_band0 208.2 of 200 ps; sign-off OPEN (28 passed, levels open on the partition's OPEN)"
B32,cd4ad98 (clean clone; make signoff from an empty build; sign-off again at 1703108 in the same build),tsa_band,finish,14.1,0.0,5.4,0,0,6561,45529,53.7,"clock tree rules (far tree buffers to a nearer buffer of the same level, branch registers to the nearest leaf); global route +5.1 ps; detailed route 63 min at 8 threads; ECO 1 load-splitting buffer and 3 hold buffers, every net routed from its guides in 55 min; clock slew 32.3 ps at TT, port skew 27.7 ps at SS; sign-off PASS (28), --release PASS (29)"
T27,cd4ad98 (on B32's final views; clean clone; make signoff from an empty build; hand-off and sign-off again at 1703108 in the same build),tsa_top,finish,50.1,0.0,6.8,0,0,2538,18435,,"global route +76.6 ps; detailed route 54 min at 8 threads; the ECO swapped the inputs of u_reset_sync._10_, judged it no change and passed the wires on to the old pins; sign-off FAIL on routing, lvs and parasitics (net14748 and net18385 open), 26 passed; figures read with those two nets unannotated; mended in c577280"
B33,be53eff (clean clone; make signoff from an empty build; release 1.1),tsa_band,finish,19.4,0.0,3.4,0,0,6459,44355,53.1,"same stage keys as B32, netlist numbered differently by synthesis; global route +9.3 ps; detailed route 80 min at 8 threads; ECO 1 slew buffer and 2 hold buffers, every net routed from its guides in 62 min; clock slew 35.1 ps at TT, port skew 36.7 ps at SS; sign-off PASS (28), --release PASS (29)"
T28,be53eff (on B33's final views; clean clone; make signoff from an empty build; release 1.1),tsa_top,finish,59.6,0.0,3.7,0,0,2520,18182,,"global route +106.0 ps; detailed route 60 min at 8 threads; ECO nothing to mend, routed database passed on; sign-off PASS (29); worst slew 260.4 ps, output ports 202.2 ps, partition pins 162.6 ps; flat timing setup +20.5 ps, hold +2.6 ps"
