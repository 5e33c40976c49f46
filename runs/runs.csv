run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,cell area (um2)
slice_map_area,fec_slice,detailed placement,29.7,0,-14.8,,,2543
slice_map_delay,fec_slice,detailed placement,13.6,0,-14.5,,,2204
slice_map_lvt,fec_slice,detailed placement,24.7,0,-14.4,,,2198
seq_place,fec_seq,detailed placement,42.3,0,-0.4,,,2218
top_regions_1,dunlin_fec,global placement (GPL-0305),,,,,,
top_regions_2,dunlin_fec,global placement,,,,,,
top_dpo,dunlin_fec,detailed placement (DPL-0008),,,,,,
top_place_stub,dunlin_fec,detailed placement,-65.8,-347.0,-0.4,,,4111
top_place_slice,dunlin_fec,detailed placement,-219.0,-10834.3,-0.4,,,4712
top_column_blockage,dunlin_fec,global placement (GPL-0305),,,,,,
top_place_column,dunlin_fec,detailed placement,-9.2,-14.8,-0.5,,,4697
top_place_views,dunlin_fec,detailed placement,126.7,0,-0.5,,,4694
slice_cts_stock,fec_slice,clock tree (RSZ-0060),,,-62.3,,,
slice_cts_early,fec_slice,clock tree (DPL-0036),,,,,,
slice_band,fec_slice,clock tree (DPL-0036),,,,,,
slice_band_50,fec_slice,clock tree,-59.7,-2983.8,9.1,,,2444
slice_grt,fec_slice,global route (5 iterations),-63.4,,-21.2,11336,,2444
top_grt_views,dunlin_fec,global route (2 congestion iterations),,,,23495,,
seq_route,fec_seq,final (sign-off timing layout routing),18.9,0,2.9,0,0,2368
slice_util40,fec_slice,global route,-71.4,,9.7,0,,
slice_util46,fec_slice,global route,-27.5,,9.6,0,,
slice_util52,fec_slice,global route (not converged; stopped),,,,,,
slice_grt_adjust,fec_slice,global route (5 iterations),,,,3884,,2444
slice_halo_8,fec_slice,clock tree; global route (30 iterations),-17.2,,8.7,113,,
slice_halo_4,fec_slice,clock tree; global route (30 iterations),-99.9,,8.0,8401,,
slice_grt_60,fec_slice,global route (GRT-0116),,,,153,,
top_grt_seq,dunlin_fec,global route (2 congestion iterations),,,,20022,,
top_grt_straps,dunlin_fec,global route (2 congestion iterations),,,,17808,,
top_grt_channels,dunlin_fec,global route (2 congestion iterations),,,,23626,,
top_grt_payload,dunlin_fec,global route (2 congestion iterations),,,,22392,,
top_grt_layers,dunlin_fec,global route (2 congestion iterations),,,,17231,,
top_grt_seq_pins,dunlin_fec,global route (2 congestion iterations),-212.4,-1871.6,-9.1,16397,,5314
top_grt_keep_channels,dunlin_fec,global route (2 congestion iterations),,,,21204,,
top_grt_seq_pins_10,dunlin_fec,global route (10 congestion iterations),-212.4,-1871.6,-9.1,14713,,5314
top_place_unbuffer,dunlin_fec,detailed placement,-456.8,-42882.1,-12.8,,,5223
top_place_density60,dunlin_fec,global placement (coded_out region not converged; stopped),,,,,,
top_place_band,dunlin_fec,detailed placement,41.7,0,-13.8,,,5254
top_grt_band,dunlin_fec,global route (10 congestion iterations),41.7,0,-13.8,16086,,5254
top_place_north24,dunlin_fec,detailed placement,24.3,0,-13.5,,,5233
top_grt_north24,dunlin_fec,global route (10 congestion iterations),24.3,0,-13.5,18666,,5233
top_place_north22,dunlin_fec,detailed placement,42.8,0,-13.7,,,5222
top_grt_north22,dunlin_fec,global route (10 congestion iterations),42.8,0,-13.7,19621,,5222
top_grt_band_2,dunlin_fec,global route (2 congestion iterations),41.7,0,-13.8,18039,,5254
top_place_strip54,dunlin_fec,detailed placement,39.0,0,-13.2,,,5269
top_grt_strip54,dunlin_fec,global route (10 congestion iterations),39.0,0,-13.2,15354,,5269
slice_grt_46,fec_slice,global route (flow's repair),0.8,0,8.0,0,,
slice_route_46,fec_slice,final (sign-off timing layout routing),-73.3,-2006.8,1.5,0,0,2378.4
slice_eco_46,fec_slice,final after two ECO rounds (sign-off timing layout routing),1.4,0,1.0,0,0,2369.9
seq_contract,fec_seq,final (sign-off timing with the hold contract),18.9,0,3.6,,,
top_place_head,dunlin_fec,detailed placement,-86.2,-161.1,-8.8,,,5315
top_place_head_drive,dunlin_fec,detailed placement,-33.4,-56.1,-8.8,,,5320
top_place_head_source,dunlin_fec,detailed placement,11.2,0,-8.8,,,5321
top_grt_head_source,dunlin_fec,global route (10 congestion iterations),11.2,0,-8.8,14983,,5321
seq_signoff,fec_seq,full sign-off,25.6,0,4.7,0,0,2314.7
top_cts_first,dunlin_fec,clock tree (hold repair stopped),,,-373.7,,,
top_cts_skew,dunlin_fec,clock tree (hold repair stopped),,,-243.9,,,
top_cts_bands,dunlin_fec,clock tree (RSZ-0060 after 13362 hold buffers),,,-32.0,,,
seq_pins,fec_seq,full sign-off,26.6,0,3.9,0,0,2314.4
seq_pins_hold15,fec_seq,sign-off stopped (electrical: slew at FF),30.3,0,7.9,0,,2421.0
seq_pins_slew10,fec_seq,full sign-off,29.0,0,7.4,0,0,2421.4
slice_eco_stage,fec_slice,ECO stage on the database of slice_route_46 (its own timing at SS and FF),0.3,0,5.9,,0,
slice_rebuild_grt,fec_slice,global route (flow's repair),0.1,0,9.1,0,,
slice_rebuild,fec_slice,final after the ECO stage (full sign-off),0.05,0,5.9,0,0,2387.7
top_route_1,dunlin_fec,global route (20 rounds; repair's incremental reroute stopped after 25 min),0.4,,2.4,8980,,
top_route_2,dunlin_fec,global route (GRT-0116 in the reroute after power recovery),,,,8980,,
top_route_3,dunlin_fec,global route (EST-0005 after the allowed reroute),,,,8980,,
top_route_4,dunlin_fec,detailed route (six rounds; not converged),-208.3,,-101.9,11253,700,
top_route_4_signoff_timing,dunlin_fec,sign-off timing checks on the final database,-347.7,,-106.3,,700,
top_route_4_signoff,dunlin_fec,full sign-off (FAIL: equiv rtl crossings ir drc lvs record),-347.7,,-106.3,,700,6231.3
top_grt_probe_4,dunlin_fec,global route of run top_route_4's placement alone (10 rounds),,,,13227,,
top_grt_probe_5,dunlin_fec,global route of the placement with a 26 um north band (10 rounds),,,,18086,,
top_grt_probe_5_straps,dunlin_fec,as top_grt_probe_5 without the slice M6 straps north of SEQ (session only),,,,19061,,
top_grt_probe_6,dunlin_fec,as top_grt_probe_5 with the coded registers in a strip above their pins,,,,17215,,
top_route_5_cts,dunlin_fec,clock tree with scan stitched by clock group and long tree nets split (6474 hold buffers),33.8,,2.4,,,
top_route_5_grt1,dunlin_fec,first global route before repair,-290.9,,-68.5,17655,,
top_route_5_grt,dunlin_fec,global route after repair on the first route,-27.4,,-17.1,18590,,
top_route_6_grt1,dunlin_fec,first global route with the coded strip (9055 hold buffers after the tree; hold repair stopped after 40 min),-174.7,,-80.0,18506,,
top_route_5_route,dunlin_fec,detailed route (six rounds),,,,18590,429,
top_route_5_eco,dunlin_fec,ECO round (setup at SS +17.2 and hold at FF +4.0 before its routing; 165 violations after it),-173.3,,-7.4,,165,
top_route_5_signoff,dunlin_fec,full sign-off (FAIL: ir drc lvs parasitics; open: routing slack clocks electrical),-173.3,,-7.4,,165,6102.5
top_grt_probe_7,dunlin_fec,placement probe: coded strip on the east band's tree (2-D overflow 70; 31 in the south-east corner),,,,17415,,
top_route_7_cts,dunlin_fec,clock tree and its repair (7054 hold buffers; 10 early leaves padded),27.9,,3.0,,,
top_route_7_grt1,dunlin_fec,first global route before repair,-157.8,,-49.0,18308,,
top_route_7_grt,dunlin_fec,global route after repair on the first route,-33.4,,-21.5,18086,,
top_route_7_route,dunlin_fec,detailed route (six rounds),,,,18086,4,
top_route_7_eco,dunlin_fec,ECO round with the clock nets of changed cells (589 hold buffers; no router violation after it),-28.6,,-7.9,,0,
top_route_7_signoff,dunlin_fec,full sign-off (OPEN: ir slack clocks electrical; 26 passed),-28.6,,-7.9,,0,6142.1
handoff_trial,all levels,hand-off views of the finished databases (base and late revision of every level; no flow stage run),,,,,,
slice_late,fec_slice,late revision (the base database reported and streamed again); full sign-off FAIL on record alone (30 passed; no signoff.csv row),0.05,0,5.9,0,0,2387.7
seq_late,fec_seq,late revision (the base database reported and streamed again); full sign-off FAIL on record alone (29 passed; no signoff.csv row),29.0,0,7.4,0,0,2421.4
slice52_narrow,fec_slice,global route at 52.1% with the core height held (not converged; stopped in its third round; first pass 1080),,,,478,,
slice52_flip,fec_slice,global route at 52.1% with the south SRAM banks flipped (converged with no overflow; the flow's repair then stopped on GRT-0232 with 1 overflow; slack on the global routes before repair),-19.4,-177.6,-30.7,1,,
slice52_halo1,fec_slice,global route at 52.1% with the south banks flipped and rows 1 um from the SRAMs (not converged; stopped in its first round; first pass 3324),,,,2368,,
top_late_trial,dunlin_fec,late ECO on the database of run top_route_7: coded pins on the east edge and their nets rerouted (no router violation; GDS); coded +71.7 ps and client +103.6 ps at SS; 0 cells disturbed; 22 clock nets rerouted (own report FAIL),,,,,0,6142.1
slice_late_record,fec_slice,late revision: full sign-off with record (SIGNOFF PASS),0.05,0,5.9,0,0,2387.7
seq_late_record,fec_seq,late revision: full sign-off with record (SIGNOFF PASS),29.0,0,7.4,0,0,2421.4
top_route_8,dunlin_fec,detailed routing (stopped after its first pass with 65849 violations),-385.4,,-21.2,29344,65849,
top_route_9,dunlin_fec,final after one ECO round whose route stalled at 6321 violations (slack clocks electrical signed off only),3.6,,-38.9,17911,6321,
top_route_9b,dunlin_fec,ECO stage again (stopped: its second round stalled at 6787 router violations after a retry),,,,,6787,
top_route_9c,dunlin_fec,final after two ECO rounds (second round hold step in a fresh session),-102.7,,-8.2,17911,0,
top_route_9d,dunlin_fec,final after ECO rounds 3 to 5 on run top_route_9c's routed database (sign-off so9d: 25 passed; open electrical 7 pins; clocks 1 pin; ir; die area),25.2,,4.0,17911,0,
top_route_9e,dunlin_fec,ECO rounds 6 and 7 on a copy of run top_route_9d (not signed off: hold -2.5 ps at FF after each route; 2 slew pins),26.3,,-2.5,,0,
top_route_10,dunlin_fec,ECO round 1 on a full rebuild of the old outline (stopped to give the machine to run top_route_11; global route -25.3 ps setup),-25.3,,-15.4,20246,3,
top_route_11,dunlin_fec,final from ECO round 2 on the specification's area (357.696 x 233.280 um; 176 router violations in the corner at the coded strip's west end),46.4,,4.0,19218,176,
late_clock_hold,fec_seq,trial of the late revision's clock hold (guides dropped): 0 of 195 clock nets changed; 1 changed when freed with its guides (check fails as it should),,,,,51,
top_late_9d_guides,dunlin_fec,late revision of run top_route_9d with the clock nets unguided (route stalled at 237 after an in-session retry; clock wires unchanged),,,,,237,
top_late_9d_guides2,dunlin_fec,late revision with coded register 221 freed first (19 router reads of clock-to-supply spacing; sign-off routing check clean; late report flags 11 clock nets for lost TAPER marks),14.7,,,,19,
top_late_9d_guides3,dunlin_fec,late revision with each clock net's own wire put back (late report PASS; sign-off so_late9d_g3: SIGNOFF OPEN 27 passed; open ir clocks electrical goals),14.1,,3.2,,19,
handoff_9d,dunlin_fec,hand-off views of runs top_route_9d and top_late_9d_guides3 (base and late; insertion 484.3/369.1/302.5 and 484.4/369.2/302.6 ps at SS/TT/FF),,,,,,
top_route_12,dunlin_fec,detailed route with the coded strip 4 um east of S3 (957 violations at the strip's new west end; stopped; offset set back to 0),-152.9,,-24.7,20037,957,
so_ir_s11,dunlin_fec,sign-off ir alone on run top_route_9d again after the tool notes were revised (4.19% VDD and 3.95% VSS at the same node row of u_slice3; tool: row stands),,,,,,
top_route_14,dunlin_fec,detailed route (stopped in its second pass) with the coded strip 12.96 um deep and its registers alone (748 cells in the window at its west end after the global-route repair),-97.3,,-18.4,19910,33081,
top_route_13,dunlin_fec,finished on the specification's area with the coded strip's own cells in it (detailed route 9 violations none at the strip; ECO 2 rounds routed to 0; last look -64.1 ps setup at SS and -10.7 ps hold at FF after a 12 ps last-round hold margin; 41 slew pins at SS),-64.1,,-10.7,21928,0,
so13,dunlin_fec,sign-off reading of run top_route_13 (SIGNOFF FAIL 26 passed: slack -64.1 ps setup SS and -10.7 ps hold FF; clocks pass but for the stale pending row; record differs from top_route_9d; open ir and electrical 41 pins; goals die area 83443 um2 PASS; routing drc lvs PASS),-64.1,,-10.7,,0,6734.6
top_late_13a,dunlin_fec,late revision trial on run top_route_13's two-round database (repair crashed OpenROAD in the global router's callback until an incremental global route was started; then 4 port-chain cells swapped and client inputs +10.9 to +23.3 ps estimated; stopped in its detailed route for memory),,,,,,
top_route_13b,dunlin_fec,finished: run top_route_13's first ECO round taken through rounds 2 to 5 at 4 ps (route 0 violations; last look +9.4 ps setup SS +4.3 ps hold SS +3.8 ps hold FF; 13 slew pins at SS up to 600 ps; registers at ports up to 60.2 ps from the mean at SS),9.4,,3.8,21928,0,
so13b,dunlin_fec,sign-off of run top_route_13b with --record (SIGNOFF OPEN 27 passed: open ir (tool row 4.16%/4.18%) clocks (358 of 2103 registers at ports over 47.1 ps at SS up to 64.3 ps) electrical (13 pins at SS up to 600.5 ps); slack goals routing drc lvs pass),9.4,,3.8,,0,6531.0
top_late_13b,dunlin_fec,late revision of run top_route_13b (6 port-chain cells resized 0.01%; clock nets unchanged LATE REPORT PASS; client +23.0 ps coded +137.6 ps at 470 ps; route ended with 15 spacing violations between rails and held clock wires),,,,,,
so_late13b,dunlin_fec_late,sign-off of run top_late_13b with --record (SIGNOFF OPEN 28 passed: open ir clocks (base's 358 port registers at SS) electrical (21 pins at SS); routing drc lvs frozen slack goals pass),,,,,0,
so_ir_s13,dunlin_fec,sign-off ir check alone on run top_route_13b with signoff 1.6d after its notes were corrected (OPEN: 4.16% VDD and 4.18% VSS at u_slice1 as in so13b; tool: row kept),,,,,,
top_route_15,dunlin_fec,finished: run top_route_13b's round 5 through ECO rounds 6 (trunk spacing rule on 27 nets; 24 crossing repeaters) and 7 (leaf clock balance) on commit 912ba69 (round 6 moved the east band 62 ps early; round 7 route 0 violations after one DRT-1231 retry),-52.9,,-45.2,,0,
so15_quick,dunlin_fec,sign-off clocks electrical slack (--only) on run top_route_15 (clocks pass at SS TT FF; 1 slew pin 336.6 ps; setup -52.9 ps SS 31 endpoints; hold -45.2 ps FF 143 endpoints),-52.9,-515.6,-45.2,,,
top_route_15b,dunlin_fec,finished: round 7 again from run top_route_15's round 6 on commit 8cf663e (bands balanced at their trunks with 5 buffers; 109 crossing repeaters at a 160 ps bar; route 0 violations),-19.9,,-4.2,,0,
so15b_quick,dunlin_fec,sign-off clocks electrical slack (--only) on run top_route_15b (clocks pass at SS TT FF; 16 slew pins up to 521.0 ps; setup -19.9 ps SS 5 endpoints; hold -4.2 ps FF 2 endpoints),-19.9,-26.5,-4.2,,,
top_route_15c,dunlin_fec,finished: ECO round 8 on run top_route_15b on commit d59d279 (bands within half a step; setup -19.9 to +13.7 ps SS with 5 resized cells; hold FF -4.2 to 4.0 ps; route 2107 to 0 violations; last look +4.5 ps setup SS +4.0 ps hold FF; 14 slew pins up to 428.3 ps),4.5,,4.0,,0,
so15c,dunlin_fec,sign-off of run top_route_15c (SIGNOFF FAIL 27 passed: gatesim fails with the first of three random power-up states (assertion in u_slice1 two cycles after reset); slack clocks routing drc lvs equiv pass; open electrical (14 pins up to 428.3 ps) and ir; --record rows not kept),4.5,,4.0,,0,6577.4
gs_attempt1,dunlin_fec,sign-off gatesim alone on run top_route_15's database (PASS 20 of 20),,,,,,
gs_attempt2,dunlin_fec,sign-off gatesim alone on run top_route_15b's database (PASS 20 of 20),,,,,,
so_slice_arm,fec_slice,sign-off of run slice_rebuild's database on commit 24a1157 (assertions armed after two reset cycles) with --record (SIGNOFF PASS 28 passed),0.05,0,5.9,0,0,2387.7
so_seq_arm,fec_seq,sign-off of run seq_pins_slew10's database on commit 24a1157 with --record (SIGNOFF PASS 27 passed),29.0,0,7.4,0,0,2421.4
so15d,dunlin_fec,sign-off of run top_route_15c on commit 24a1157 with --record (SIGNOFF OPEN 28 passed: open electrical (14 pins at SS up to 428.3 ps) and ir (tool row 4.16%/4.18%); slack clocks gatesim routing drc lvs levels pass),4.5,,4.0,,0,6577.4
top_route_16,dunlin_fec,finished: ECO round 9 on run top_route_15c on commit 9da0d33 (20 crossings moved to M7 columns with room; route 1999 to 0 violations; last look setup -6.7 ps SS hold +3.7 ps FF; 2 slew pins 326.1 and 322.2 ps),-6.7,,3.7,,0,
so16_quick,dunlin_fec,sign-off clocks electrical slack (--only) on run top_route_16 (clocks pass; 2 slew pins at SS up to 326.1 ps; setup -6.7 ps SS 3 endpoints),-6.7,-13.7,,,,
top_route_16b,dunlin_fec,finished: ECO round 10 on run top_route_16 on commit 16b8098 (6 crossings given double spacing; setup -6.7 to +6.1 ps SS with 3 resized cells; route 915 to 0 violations; last look +10.5 ps setup SS +3.8 ps hold FF; no slew pin over),10.5,,3.8,,0,
so16b_quick,dunlin_fec,sign-off clocks electrical slack (--only) on run top_route_16b (slack and clocks pass; electrical passes every item and fails only on its pending row),10.5,0,3.8,,,
so16b,dunlin_fec,sign-off of run top_route_16b with --record (SIGNOFF OPEN 29 passed: open ir alone (tool row 4.16%/4.18%); slack electrical clocks gatesim routing drc lvs levels goals pass),10.5,,3.8,,0,6577.7
top_late_16b,dunlin_fec,late revision of run top_route_16b on commit fb77951 (port chains resized only: 12 cells 0.03%; clock tree unchanged; client inputs +27.8 ps coded outputs +149.9 ps at 470 ps; 17 supply-to-clock spacing markers in the router's report),,,,,17,
so_late16b2,dunlin_fec,sign-off of run top_late_16b after the partitions' late sign-offs on the current RTL (SIGNOFF OPEN 29 passed: open ir (tool row) and electrical (output1491/Y 324.3 ps SS)),10.5,,3.8,,,
so_slice_late_arm,fec_slice,sign-off of the slice's late revision on commit 24a1157's RTL with --record (SIGNOFF PASS 30 passed),0.05,0,5.9,0,0,2387.7
so_seq_late_arm,fec_seq,sign-off of the sequencer's late revision on commit 24a1157's RTL with --record (SIGNOFF PASS 29 passed),29.0,0,7.4,0,0,2421.4
top_late_16c,dunlin_fec,run top_late_16b with the slew step (eco_slew.tcl commit 6e7dc11) on a copy of its folder (6 coded output buffers BUFx2 to BUFx3; 18 cells 0.04%; clock tree unchanged; client inputs +27.8 ps coded outputs +147.8 ps; 17 spacing markers),,,,,17,
so_late16c,dunlin_fec,sign-off of run top_late_16c with --record (SIGNOFF OPEN 30 passed: open ir alone (tool row); slack electrical clocks frozen routing drc lvs levels pass),10.5,,3.8,,,6578.1
handoff_16b,dunlin_fec,make handoff-dunlin_fec on run top_route_16b (GDS LEF Liberty SS TT FF each in its own session netlist SPEF SDC per mode and corner; insertion 525.5 393.6 317.5 ps at SS TT FF),,,,,,
handoff_16c,dunlin_fec,make handoff-dunlin_fec REVISION=late on run top_late_16c (insertion 525.8 393.8 317.7 ps at SS TT FF),,,,,,
so_ir_s15,dunlin_fec,sign-off's ir alone on run top_route_16b after the tool's notes were revised again (4.16% VDD 4.18% VSS; tool row stays),,,,,,
top_route_17,dunlin_fec,ECO round 11 on run top_route_16b with the partitions' hold derate at 0.90 (commit c4d8ce3; 132 hold buffers; 4 threads),10.5,0,4.0,,0,
so17,dunlin_fec,sign-off of run top_route_17 (SIGNOFF FAIL 28 passed: one slew pin wire3818/A 345.1 ps at SS; ir open; flat timing PASS +2.9 ps hold at FF),10.5,0,4.0,,0,6591.2
top_route_17b,dunlin_fec,ECO round 12 on run top_route_17 with ECO_NEIGHBOUR_SPAN 50 (commit 25723e1; 6 hold buffers; net3677 and net3819 given crossing_2s; 4 threads),10.5,0,4.0,,0,
release_25723e1_fec_seq,fec_seq,clean build of commit 25723e1 by make signoff at 8 threads (875 s; figures equal to seq_pins_slew10; its sign-off SIGNOFF PASS 28 passed),29.0,0,7.4,0,0,2421.4
release_25723e1_fec_slice,fec_slice,clean build of commit 25723e1 by make signoff at 8 threads (2378 s; its sign-off passes all but record: cell area and wire length moved from slice_rebuild),14.2,0,0.8,0,0,2329.1
so17b,dunlin_fec,sign-off of run top_route_17b (SIGNOFF OPEN 29 passed: open ir alone; own SLVT cells IR pass; flat timing FAIL -0.8 ps hold at FF on u_slice0/read_addr_q[2]/SI from scan_in[4]),10.5,0,4.0,,0,6591.8
top_route_17c,dunlin_fec,ECO round 13 on run top_route_17b with the scan_in ports' hold shift of 20 ps in the last round (commit 263eb19; 7 hold buffers; 4 threads),10.6,0,4.0,,0,
so17c,dunlin_fec,sign-off of run top_route_17c (SIGNOFF OPEN 30 passed: open ir alone; own SLVT cells IR pass; flat timing PASS +3.6 ps hold at FF at the top and +6.1 ps in the slices),10.6,0,4.0,,0,6592.5
top_late_17c,dunlin_fec,make eco-late-dunlin_fec on run top_route_17c (commit 263eb19; 9 port-chain cells resized; 12 coded output drivers BUFx2 to BUFx3 by the slew step; 21 cells 0.05%; clock tree unchanged; client inputs +18.5 ps coded outputs +134.3 ps; 16 spacing markers at held clock wires; 4 threads),,,,,16,
so_late17c,dunlin_fec,sign-off of run top_late_17c (SIGNOFF FAIL 29 passed: record against top_late_16c's figures; electrical slew 2 pins at SS _24818_/A 328.7 ps and _25218_/A 322.7 ps; ir open; slack clocks frozen routing lvs gatesim pass),,,,,,
so_seq_rel,fec_seq,sign-off of the clean build's sequencer (SIGNOFF PASS 28 passed; the same figures as run seq_pins_slew10),29.0,0,7.4,,0,2421.4
slewtest2,fec_seq,late slew step trial on the sequencer at a 100 ps bar (257 drivers resized; route stopped twice on DRT-1231 and stalled at 338 violations; stopped),,,,,338,
slewtest3,fec_seq,late slew step trial on the sequencer at a 240 ps bar (6 drivers resized; route stalled at 51 M1/M2 spacing violations; stopped in its eleventh iteration),,,,,51,
slewtest4,fec_seq,late slew step trial on the sequencer at a 240 ps bar with the route cut at 4 iterations (6 drivers resized; 51 M1/M2 spacing markers all between held clock wires and supply rails or cells; clock wires unchanged),,,,,51,
scan_seq_late,fec_seq,scripts/scan_shift.sh --revision late fec_seq on the late revision of the second clean build's sequencer (SCAN SHIFT PASS: 8 chains of 359 or 360 flops),,,,,,
top_det_check,dunlin_fec,"global route in a second clone of the release build's commit with its partition abstracts, 8 threads: every database equal to the build's byte for byte (5_0_grt_repair.odb aside, its log and successor equal)",,,,23207,,
swap_check,fec_seq,"repair_timing -setup with resizing and pin swaps on the clean build's sequencer with its SPEF read: the 4 nets on swapped pins lost their extracted wire capacitance (0.57 fF to 0, 0.80 to 0.10/0)",,,,,,
resize_check,fec_seq,"repair_timing -setup with resizing alone (-skip_pin_swap) on the clean build's sequencer with its SPEF read: 9,764 cells resized, all 2,184 sampled nets on them kept their extracted wire capacitance",,,,,,
so_seq_rel3,fec_seq,sign-off of the third clean build's sequencer (commit 1426613; SIGNOFF PASS 28 passed; the same figures as run seq_pins_slew10),29.0,0,7.4,,0,2421.4
so_slice_rel3,fec_slice,sign-off of the third clean build's slice without --record (commit 1426613; 28 passed and record failed on cell area and wire length against slice_rebuild; figures equal to the earlier clean builds' slice),14.2,0,0.8,,0,2329.1
row_check,dunlin_fec,"scripts/path_trace.tcl at SS on the third clean build's ECO round 1: u_row.row_data[488] from +86.3 ps after the setup repair to +9.8 ps after the FF hold repair's buffer (78.5 ps at SS) and to -39.3 ps on the route's own wires, the east clock tap 42 ps faster once its trunk took the double spacing rule after the band balance",-39.3,,,,,
top_rel3,dunlin_fec,third clean build by make signoff (clone of 1426613 brought to 3c0cf48; 8 threads): ten ECO rounds with rounds 6 to 9 unrouted; after the rounds +30.6 ps setup SS and +4.0 ps hold FF,30.6,0,4.0,23207,0,6535.5
so_seq_rel3b,fec_seq,sign-off of the third clean build's sequencer in make signoff with --record (SIGNOFF PASS 27 passed; late revision SIGNOFF PASS 29 passed; scan shift of both revisions PASS),29.0,0,7.4,,0,2421.4
so_slice_rel3b,fec_slice,sign-off of the third clean build's slice in make signoff with --record (SIGNOFF PASS 28 passed; late revision SIGNOFF PASS 30 passed; scan shift of both revisions PASS),14.2,0,0.8,,0,2329.1
so_top_rel3,dunlin_fec,sign-off of run top_rel3 in make signoff with --record (SIGNOFF OPEN 29 passed: open ir alone at 4.10% VDD and 4.12% VSS; own checks PASS: flat timing hold +4.0 ps FF at the top and +5.3 ps in the slices; scan shift 8 chains; IR 0.789%/0.725%; cells 120973),30.6,0,4.0,,0,6535.5
handoff_rel3,dunlin_fec,make handoff-dunlin_fec on run top_rel3 (insertion 563.0 / 421.5 / 339.4 ps at SS / TT / FF),,,,,,
top_late_rel3,dunlin_fec,late revision of run top_rel3 in the third clean build (flow of commit 3c0cf48): port chains repaired; slew step resized 9 drivers and left 394 nets over 288 ps (register or partition driven); last route ended with 11 markers; build folder lost with the machine,21.0,,3.95,,11,
so_top_late_rel3,dunlin_fec,sign-off of run top_late_rel3 in make signoff (SIGNOFF FAIL 29 passed: slew at SS 330.3 ps at _24820_/A and 322.4 ps at u_output.payload_delay[8]/SI and payload_delay[1681]/QN against 320; ir open on its tool: row at 4.10%/4.12%; its --record figures lost with the machine),21.0,,3.95,,0,
flat_late_rel3,dunlin_fec,flat timing of run top_late_rel3 (FLAT TIMING PASS at SS and FF in both modes: hold FF +4.0 ps top at u_output.check[315]/SI; +5.3 ps slices; +7.9 ps sequencer; setup SS +36.9 ps flat at u_fifo.client_ready),36.9,,4.0,,,
slewtest6,fec_seq,late slew step run twice on the fifth clean build's finished sequencer with both bars at 180 ps (trial; route cut at 4 iterations): pass 1 as run slewtest5; pass 2 upsized repeater slew_buffer1 to BUFx8 (_00278_ 184.8 to 173.8 ps after its route); 17 then 10 nets over 180 ps; clock wires unchanged,,,,,51,
