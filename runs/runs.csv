run,commit,level,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,utilization_pct,note
partition-p1,a5130d1,dpa_partition,placed,103.6,0,,,,5078,54.0,first synthesis at LANES 6; 32317 cells; packer to lane path worst
partition-p2,82c6967,dpa_partition,placed,284.0,0,-10.1,,,6066,59.7,packer picks in the same cycle; hold before the tree
partition-p3,e2e3277,dpa_partition,placed,262.8,0,-7.9,,,,60.0,15 scan chains; supplies of repair buffers connected
top-p1,8e0241f,dpa_top,placed,330.6,0,-15.3,,,4269,,die 747.3 x 130 um; 24535 own cells; channels 12.03 and 11.98 um
top-p2,4e81685,dpa_top,placed,318.8,0,-15.3,,,,,channels drawn at 11.8 um; measured 11.79 um; die 746.9 x 130 um
partition-cts1,5614663,dpa_partition,cts (stopped),,,-37.6,,,,,stock tree; gated and free registers 150 ps apart; hold repair stalled at 5205 buffers
partition-cts2,5614663,dpa_partition,cts,17.6,0,10.0,,,6852,64,group-ordered chains; branch balancing; 1181 hold buffers (1.3% of cell area); merged mode
partition-grt1,5614663,dpa_partition,global route,107.8,0,10.0,0,,,65,811 more hold buffers; 29.3% routing usage
top-cts1,995a819,dpa_top,cts,79.1,0,20.0,,,5312,,trunk to pair taps; partition pins 185.1-186.9 ps SS; top registers 405.0-572.0 ps; 3450 hold buffers 6.63%
top-grt1,995a819,dpa_top,global route (failed),,,,1028,,,,GRT-0116; M6 607 M7 166 M2 255 overflowing edges over u_part1
partition-route1,5614663,dpa_partition,detailed route,,,,0,0,,,261997 um of wire; 0 router violations after the last iteration; 85 min at 8 threads; 16.5 GB
partition-final1,5614663,dpa_partition,final (signoff),133.5,0,1.6,0,0,6914,64.9,signoff 26 pass; gatesim failed on a bench check armed before reset; record missing; skew 106.8 ps
partition-final3,a62cdf1,dpa_partition,final (signoff),133.5,0,1.6,0,0,6914,64.9,SIGNOFF PASS with 27 checks; gatesim 24 of 24
top-cts2,before 0bddd98,dpa_top,cts,-101.2,-205.9,19.3,,,,,top chains stitched (9 chains; longest 674); bare scan links with 1.9 ns slews; 5526 hold buffers
top-cts3,before 0bddd98,dpa_top,cts,65.2,0,18.3,,,5355.8,,repair_design after the tree; 5523 hold buffers 10.52% of cell area at a 20 ps margin
top-cts4,0bddd98,dpa_top,cts,65.2,0,9.6,,,5030.4,,hold margin 10 ps; 2334 hold buffers 4.74%; partition pins 196.2-198.4 ps SS
top-grt2,0bddd98,dpa_top,global route (stopped),,,,,,,,soft-NDR restarts (GRT-0273) on 309 clock nets; stopped in the third overflow loop after 43 min
top-grt3,0bddd98,dpa_top,global route (failed),,,,227,,,,rules off before routing; 60 edges of capacity 0 under the M8 straps; stock repair stopped on 17 link repeaters (DPL-0036)
top-grt4,working tree,dpa_top,global route (failed),,,,227,,,,flow's repair skipped; the flow's own -end_incremental around power recovery stopped on congestion (GRT-0116)
top-grt5,working tree,dpa_top,global route (failed),,,,227,,,,-allow_congestion added to global_route; antenna repair cleared it and estimate_parasitics stopped (EST-0005)
top-grt6,working tree,dpa_top,global route (stopped),,,,227,,,,repair_design inside an incremental session rerouted every change; stopped at 2000 of 33483 nets after 10 min
top-grt7,working tree,dpa_top,global route (failed),,,,227,,,,hook read DETAIL_PLACEMENT_ARGS which the flow clears before this step
top-grt8,working tree,dpa_top,global route,32.5,0,-8.9,227,,5208.4,,648 repair buffers; 526 hold buffers; 5.64% hold-buffer area; FF hold misses on up-link receive registers read with one corner
top-route1,f0fb028,dpa_top,detailed route,,,,227,2,,,database of top-grt8; 46 min at 12 threads; 21.3 GB; 2 M4 spacing violations where the stacked staging SRAMs abut
top-final1,f0fb028,dpa_top,final,-7.4,-7.4,-22.2,,2,5208.4,,flat timing on the flow's extraction: SS setup -7.4 ps into u_part3; hold -22.5 ps SS and -22.2 ps FF (30 endpoints) on up-links of u_part2 and u_part3; 530 slew misses; not signed off
top-signoff1,601dfd2,dpa_top,signoff (partial),-11.1,,-22.2,,2,5208.4,,SIGNOFF FAIL; 11 groups pass; ir 2.10%; 217.3 mW; clock skew 238.5 ps; clock slew 274 ps; 530 slew misses; benches drc lvs equiv left out
top-flat1,601dfd2,dpa_top,flat timing (flow extraction),-7.4,-7.4,-22.2,,,,,both levels flat in sta on 6_final netlists and SPEFs; hold misses on up-links of u_part2 and u_part3; clock record insertion 685.3 ps SS; skew 313.7 ps SS 220.1 ps FF
top-signoff2,b0b6ced,dpa_top,signoff (whole),-11.1,,-22.2,,2,5208.4,,SIGNOFF FAIL on top-final1; 22 groups pass; gatesim 0 of 24 (partition RTL assertion before reset); drc M6.W.3 and M7.W.3 on the trunk's double width; structure in_keep[0]; record missing
top-p3,working tree,dpa_top,global place (stopped),,,,,,,,soft blockages west and east of the centre; overflow held at 0.36 to 0.40 from iteration 600 to 2400
top-p4,working tree,dpa_top,detailed place (failed),,,,,,,,registers moved into the centre after global placement; DPL-0034 on 12 scan repeaters over u_part3 at 100 um displacement
top-p5,working tree,dpa_top,place,,,,,,,,140 flops and clock gates moved into the centre; legalisation 2.1 um average 134.9 um worst
top-cts5,working tree,dpa_top,cts,42.0,0,8.0,,,5282.2,,leaves of 20 sinks within 20 um; 7 delay buffers at the port; top registers 449.6-529.1 ps SS; partition pins 204.9-207.4 ps; 2380 hold buffers 4.60%; trunk at double width (stopped at global route)
top-eco0,working tree,dpa_top,eco on top-route1 (stopped),1.6,,-27.9,,,,,614 repair and 213 hold buffers in 16 s; detailed router rerouted every net over the old wires (671147 violations at 20% of its first pass)
top-cts6,working tree,dpa_top,cts,42.0,0,8.0,,,5282.2,,as top-cts5 with the trunk at three times the minimum width on M6 and M7
top-grt9,e1e5cd8 (before the EST-0104 fix),dpa_top,global route (failed),,,,219,,,,routed trunk put the top registers 91.9 ps behind the partition registers; 3 delay buffers taken out (-16.2 ps left); repair_design stopped on EST-0104
top-grt10,e1e5cd8,dpa_top,global route,36.8,0,6.8,219,,5480.3,,3 delay buffers out of the port chain (top registers 91.9 then 16.2 ps behind the partition registers); 1209 repair and 132 hold buffers; 2512 hold buffers 4.68%; about 100 pins over the slew limit at SS; partition pins 126.8-139.0 ps; top registers 380.9-511.5 ps
top-route2,e1e5cd8,dpa_top,detailed route,,,,219,0,,,database of top-grt10; 0 router violations after the 7th iteration; 36 min at 12 threads; 22.5 GB
top-final2,e1e5cd8,dpa_top,final,31.1,0,,,0,5286.8,,flow report (two corners in one session): setup +31.1 ps; 201 slew and 0 capacitance violations; GDS 126 MB with the partitions merged
top-signoff3,e1e5cd8,dpa_top,signoff (whole),36.4,,0.5,,0,5286.8,,--record; SIGNOFF FAIL with 25 groups passing; slack drc lvs routing ir pass; fails gatesim (partition RTL assertion) crossings (scan inputs now asynchronous in func mode) clocks (3 pins over 60 ps at TT) electrical (201 slew pins at SS); 217.0 mW
top-crossings,working tree,dpa_top,signoff --only crossings,,,,,,,,static crossing listed for the scan inputs in the functional mode; crossings pass
top-flat2,e1e5cd8,dpa_top,flat timing (sign-off parasitics),34.3,0,-2.4,,,,,func and shift; FF hold -2.4 ps on 2 down-links into u_part1; clock record insertion 514.0 ps SS 354.9 ps FF; skew 138.3 ps SS 127.3 ps FF; in-context latency 273.9-279.6 ps
top-signoff4,this commit's configuration (flow e1e5cd8),dpa_top,signoff (whole),36.4,,0.5,,0,5286.8,,SIGNOFF OPEN with 27 groups passing; open gatesim clocks electrical (signoff/pending); record 19 of 19 within 2% of top-signoff3
top-eco1,e1e5cd8,dpa_top,eco on top-route2 (stopped),31.1,,0.5,,,,,201 slew misses before; 442 found with 20% margin; 392 repair and 51 hold buffers; whole-top detailed route 16137 then 2691 then 2123 violations after its first three passes (route2 had 2127 after its third); stopped in the fourth for time
top-eco2,working tree before e06139b,dpa_top,eco in the chain (failed),-218.5,-954.0,2.4,,0,,,routed without violations in 7 passes (58 min at 6 threads) but 395 slew and 136 capacitance violations after: repeaters chosen without the dont-use list (HB1xp67 on an 80 fF link) and sized with no wire estimate (EST-0027)
top-eco-trial,working tree before e06139b,dpa_top,eco repair only (stopped),31.1,0,10.0,,,,,dont-use list and placement estimate for changed nets: 477 repair and 57 hold buffers; 10 pins over the slew limit with the extraction on unchanged nets
top-eco3,working tree before e06139b,dpa_top,eco (stopped at detailed placement),,,,,,,,11 new link repeaters over the partitions found no row within the default displacement (DPL-0034 and DPL-0036)
top-eco4,e06139b,dpa_top,eco and final,34.0,0,5.3,,0,5382.9,,flow report (two corners in one session); 3 clock slew buffers; 477 repair and 57 hold buffers; whole-top detailed route 16405 to 0 violations in 7 passes (78 min at 6 threads beside other runs); 51 slew and 0 capacitance violations after; 7 clock pins at 59.0 to 59.6 ps at SS
top-signoff5,this commit's configuration (flow e06139b),dpa_top,signoff (whole),41.3,,5.3,,0,5382.9,,"--record; SIGNOFF FAIL with 26 groups passing: clocks fails only on the pending row for clock slew which no longer fails (row removed); open gatesim (0 of 24) and electrical (51 slew pins at SS, worst 826 ps); 217.1 mW; drc 40 min"
top-flat3,e06139b,dpa_top,flat timing and clock record (sign-off parasitics),42.3,0,0.8,,,,,func and shift pass at SS and FF (FF hold +0.8 ps; was -2.4); insertion 505.1 ps SS 354.5 ps FF; skew 134.3 ps SS 126.7 ps FF; in-context latency 274.0-279.0 ps
partition-rb1,cd2ce22 with the RTL change (separate work area; not landed),dpa_partition,signoff (whole),146.9,,3.1,,0,6896,,partition rebuilt with the RTL change for the top's gate-level simulation: 26 checks pass; ir FAIL 0.555% VDD and 0.547% VSS (limit 0.5%) at a buffer of the register clock tree; partition-final3 has 0.467%; not used
top-clocks5,this commit's configuration (flow e06139b),dpa_top,signoff --only clocks electrical,,,,,,,,clock slew row removed from pending: clocks PASS 10 of 10; electrical open with 51 slew pins at SS as listed
top-eco-grt,e06139b with a trial script,dpa_top,eco repair sized by the global route (stopped),,,,,,,,clock slew buffers after a whole global route: signal 8 in dpl pointOffMacro; before it: repair_design stopped with RSZ-0074 (no tree from the global routes for a net)
partition-rb2,cd2ce22 with the RTL change and M5 straps at 2.7 um pitch (separate work area; not landed),dpa_partition,final and signoff --only ir,98.0,0,,,0,,,flow report setup +98.0 ps (partition-rb1 +149.0); 0 router violations; sign-off ir passes: 0.253% VDD and 0.214% VSS (limit 0.5%); the rest of sign-off not run
partition-final4,f5eb0b7 with 1eacdb4 (stages of partition-rb2),dpa_partition,signoff (whole),100.9,,0.4,,0,,,--record; SIGNOFF FAIL on one pin: scan_output_buffer_10/A 321.3 ps at SS (limit 320 ps) at the end of a 112 um wire from chain 10's last flop; flow final report read 321.29 ps
partition-eco1,13ba6a3,dpa_partition,eco (threshold swap),135.1,0,1.4,,,,,ECO stage on extracted parasitics: chain 10's last flop SDFHx1 L to SL; the pin 321.29 to 285.3 ps; ECO setup 98.04 to 135.09 ps; hold 1.40 ps unchanged
partition-eco-bad,13ba6a3 with a 150 ps slew limit (bad input),dpa_partition,eco (failed as intended),,,,,,,,22339 pins over the lowered limit; stopped with no database written on OAI21x1_ASAP7_75t_SL has no faster flavour; exit status 2
partition-final5,13ba6a3,dpa_partition,signoff (whole),133.7,,0.4,,0,6890.8,,--record; SIGNOFF PASS 27 checks; gatesim 24 of 24; IR 0.253% VDD 0.214% VSS; worst slew 305.8 ps; clock skew 104.1 ps; 43.4 mW; hold SS +21.1 TT +11.2
top-eco-trial5,b5dbf03 working tree on the top-eco4 database,dpa_top,eco repair with changed nets at twice the platform RC (stopped before routing),,,,,,,,443 slew and 12 capacitance violations found; 1125 buffers in 417 nets (477 at the platform RC); setup repair in the same run stopped with GRT-0703 under incremental global route; the ECO keeps hold repair only
top-eco-trial6,b5dbf03 working tree on the top-eco4 database,dpa_top,timing check with the functional period on the flow SDC,,,,,,,,-47.3 ps setup at scan_in[61] to a top flop's scan input under the flow constraints; the flow mode now leaves the scan inputs untimed for setup as the functional mode does
partition-final6,61c571e,dpa_partition,signoff (whole; make from an empty build),133.7,,0.4,,0,6890.8,,--record on a rebuilt machine from an empty build folder: SIGNOFF PASS 27 checks; every recorded figure equal to partition-final5 (runs/signoff.csv unchanged); own checks: scan shift 15 chains 0 mismatches in 10962 bits; clock record and scan-input proofs pass
top-route6,61c571e,dpa_top,synthesis to detailed route (make top-final from an empty build),69.6,0,-19.0,303,0,,,on partition-final6's views; global route 303 overflow edges on M6 and M7 left to the detailed router (top-grt10 had 219); flow timing at global route: setup +69.6 ps SS; hold +10.3 ps SS and -19.0 ps FF (flow's two-corner session); detailed route 0 violations in 26.5 min at 12 threads
top-eco5,61c571e,dpa_top,eco in the chain and final,67.5,0,,,0,5565.8,,190 slew misses before; 10 clock slew buffers (41 clock pins over 55 ps; all but 3 on u_merge.g_receive[3]'s gated tree); 1161 repair buffers in 442 nets at twice the platform RC; hold repaired to +10.0 ps on estimates with 4 buffers; whole top routed again to 0 violations (24.3 min at 12 threads); 39 slew misses after; flow report min slack -43.9 ps at SS (u_part3 to u_merge.g_receive[3])
top-signoff6,61c571e,dpa_top,signoff (whole),45.0,,-19.8,,0,5565.8,,--record; SIGNOFF FAIL with 26 groups passing: gatesim 24 of 24 runs pass (fails only on its now stale pending row; row removed); slack FAIL on hold (SS -43.9 ps; TT -20.0 ps; FF -19.8 ps); electrical open with 39 slew pins (worst 1.293 ns); clocks pass (clock slew 52.8 ps); IR 2.09% VDD 1.98% VSS; 217.4 mW; drc 25 min
top-flat4,61c571e,dpa_top,flat timing and clock record (sign-off parasitics),57.4,0,-19.8,,,,,setup passes in both modes; hold FAIL: SS -42.7 ps (8 endpoints out of u_part3) and FF -19.8 ps (18); insertion 718.3 ps SS FAIL (limit 595) and 434.0 ps FF; skew 345.5 ps SS and 201.6 ps FF; partition in-context latency 279.6 to 284.0 ps against 272.6 ps assumed
top-eco-trial7,61c571e with the clock slew step left out (separate work area),dpa_top,second ECO pass on top-eco5's database (failed),,,,,,,,39 slew misses read before; the repair stopped at once with EST-0104 (inconsistent parasitics state) in repair_design; not followed up
top-pending6,this commit,dpa_top,signoff --only slack electrical gatesim,45.0,,-19.8,,,,,pending list after top-signoff6: gatesim row removed and 24 of 24 pass; slack (hold) and electrical (slew) open on their rows
partition-ecohold1-5,2dd226f to 44a5ad3 (separate work area),dpa_partition,eco trials on partition-final6's routed database,135.09,0,8.17,,,,,threshold swaps to a slower flavour for an 8 ps hold margin: trial 1 crashed in sta (path objects held across queries); trials 2 and 3 swapped clock buffers and read setup -1113 ps (path pins listed from the endpoint back); trial 4 found no candidate; trial 5 swapped 22 cells (21 scan flops L to R) for hold 1.40 to 8.17 ps with setup unchanged
top-trial1,02395f3 (separate work area),dpa_top,placement,319.7,0,11.9,,,,,clock gates at the median of their registers; 817 registers drawn in; placed check fails 2 gates (straight-line test round an SRAM corner; one register at 70.0 um)
top-trial2,02395f3 (separate work area),dpa_top,placement,314.4,0,11.9,,,,,1038 registers drawn in with 5 um and 2 um in hand; placed check passes with the L-shaped test (farthest register 68.6 um)
top-ecotest1,02395f3 (separate work area),dpa_top,eco trial on top-signoff6's routed database (failed),,,,,,,,244 changed links held on M6 and M7; detailed route without violations; stopped right after a complete database write with can't read e_db
top-ecotest2,11bb9ed (separate work area),dpa_top,eco trial on top-signoff6's routed database (stopped),65.7,,-84.5,,0,,,226 changed links held; 42 slew misses after the first round; stopped by hand in its hold round to free memory for the closing build
partition-final7,11bb9ed,dpa_partition,signoff (whole),133.7,,3.3,0,0,6890.8,,make signoff (third run); SIGNOFF PASS with 28 checks; ECO swapped 22 cells for hold (flow's extraction 1.40 to 8.17 ps at FF); sign-off hold 0.36 to 3.26 ps; 43.42 mW
top-grt11,11bb9ed with the links held at global route,dpa_top,global route (stopped),,,,90970,,,,832 links over the partitions held on M6 and M7 at the flow's global route: M6 71617 and M7 19353 overflowing edges; run stopped
top-eco6,11bb9ed,dpa_top,eco in the chain (hold round failed),68.6,0,-9.1,272,0,5671.6,,hold before -0.1 ps (-28.4 ps in top-eco5); 1144 repair buffers; 246 changed links held on M6 and M7; 11 router passes to 0 violations; after: 37 slew misses; hold round stopped with EST-0104; first round's database taken to the final stage by hand
top-signoff7,11bb9ed,dpa_top,signoff (whole),51.5,,-9.1,,0,5671.6,,--record; SIGNOFF OPEN with 27 groups passing; open only on its pending rows: hold -2.8 ps SS (8 endpoints into u_merge.g_receive[2]) -3.8 ps TT -9.1 ps FF (1 endpoint); slew 37 pins worst 688 ps; drc lvs equiv mutants gatesim 24 of 24 pass
top-flat5,11bb9ed,dpa_top,flat timing and clock record (sign-off parasitics),60.2,0,-9.1,,,,,hold -5.6 ps SS (10 endpoints) and -9.1 ps FF (15); insertion 527.0 ps SS and 344.7 ps FF pass; skew 159.9 ps SS and 113.5 ps FF fail; partition in-context latency 278.7 to 282.8 ps against 272.6 ps assumed
top-pending7,c76d344,dpa_top,signoff --only lock slack electrical,,,,,,,,the new pending rows are taken: slack and electrical OPEN on them
top-ecohold0,5a52334 working tree (separate work area),dpa_top,second eco step on top-eco6's database (stopped),,,,,,,,SPEF read straight after loading; repair_timing stopped on EST-0104 (nets marked for an update by the fill removal and the incremental global route made after the estimate); both moved ahead of the estimate
top-ecohold1,5a52334 working tree (separate work area),dpa_top,second eco step with incremental detailed route (stopped),,,,,,,,229 repeaters in 134 nets and 21 hold buffers; routing only the changed nets stopped at 40% of the first pass on DRT-1231 (u_assign.g_entry[59].entry_code[3] SE pin has no access point)
top-ecohold2,5a52334 working tree (separate work area),dpa_top,second eco step with hold repair only and incremental detailed route (stopped),,,,,,,,49 hold buffers and 98 changed nets; stopped on the same pin (DRT-1231)
top-eco7,5a52334,dpa_top,eco first step (rerun by make signoff),68.6,0,-9.1,,0,,,same database as top-eco6 to the byte (138688233 bytes); hold -9.1 ps and 37 slew misses on its extraction
top-ecohold3,5a52334,dpa_top,eco second step,66.3,0,7.5,,0,,,hold -9.1 to +7.5 ps and slew misses 37 to 34 on the step's extraction; 229 repeaters and 21 hold buffers; whole top routed again without violations
partition-signoff8,5a52334,dpa_partition,signoff (whole; make signoff),133.7,,3.3,,0,6890.8,,--record; SIGNOFF PASS 28 checks; figures as partition-final7
top-signoff8,5a52334,dpa_top,signoff (whole; make signoff),52.2,,7.5,,0,5725.7,,--record; SIGNOFF FAIL only on the hold pending row that no longer matched a miss; hold +13.4 ps SS +16.3 ps TT +7.5 ps FF; 34 slew pins (worst 495 ps); 217.9 mW
top-flat6,5a52334,dpa_top,flat timing and clock record (sign-off parasitics),56.9,0,-2.4,,,,,both modes pass at SS (hold +14.6 ps); FF hold -2.4 ps at 13 endpoints (7 links into u_part1 that the top read at +21.0 ps and 6 inside the partitions); insertion 525.6 ps SS 345.4 ps FF; skew 154.8 ps SS 113.7 ps FF
top-ecohold4,6d28c0e,dpa_top,eco second step with 24 ps more hold uncertainty at the partitions' clock pins,68.3,0,7.2,,0,,,107 hold endpoints found (49 before) among them the links into u_part1; 31 slew misses after the step's route
top-ecoswap1,6d28c0e,dpa_top,eco third step (threshold swaps for slew),68.3,0,7.2,,,,,35 drivers to a faster flavour; 31 to 21 pins over the slew limit on the step's extraction; 7 drivers already SL
partition-signoff9,6d28c0e,dpa_partition,signoff (whole; make signoff),133.7,,3.3,,0,6890.8,,--record; SIGNOFF PASS 28 checks; ECO stage rerun after its slew procedures moved to a shared file: same database to the byte
top-signoff9,6d28c0e,dpa_top,signoff (whole; make signoff),53.8,,7.2,,0,5731.3,,--record; SIGNOFF OPEN with 28 groups passing and only electrical open on its pending row: 21 slew pins at SS (worst 486 ps); hold +13.0 ps SS +15.9 ps TT +7.2 ps FF; 217.9 mW; IR 2.09%; clock slew 37.5 ps
top-flat7,6d28c0e,dpa_top,flat timing and clock record (sign-off parasitics),59.0,0,-2.0,,,,,both modes pass at SS; every path into and out of each partition passes at FF (into u_part1 +5.9 ps); FF hold -2.0 ps at 7 endpoints inside the partitions (lane 4 default_next[2] of u_part1 u_part0 u_part3 and four more in u_part1); insertion 526.9 ps SS 345.4 ps FF; skew 156.8 ps SS 114.4 ps FF
partition-tree-t1..t4,6d28c0e with trial post-tree scripts (separate work area),dpa_partition,tree step trials,,,,,,,,skew at SS 95.8 ps (baseline) to 83.2 (t1 SRAM buffers) 48.7 (t2 plus gate groups trimmed) 60.5 (t3) 45.4 (t4 tighter clusters; setup -4 ps); hold buffers 1154 to 928 in t2
partition-tree-t2-routed,6d28c0e with trial t2's post-tree script (separate work area),dpa_partition,tree to final stage at 3 threads,120.5,,3.9,0,0,,,skew 104.1 to 57.7 ps at SS and 81.3 to 49.4 ps at FF on the final database with its SPEF; 12 router passes; ECO 1 slew and 14 hold swaps; IR drop and sign-off not run
top-pending9,5621839,dpa_top,signoff --only lock slack electrical,53.8,,7.2,,,,,pending list after top-signoff9: hold row removed and slack passes 36 of 36; electrical open on its updated slew row
top-ecohold5,06151b4 (separate work area),dpa_top,incremental detailed route of the unchanged first-step database (stopped),,,,,,,,no cell or net changed; stopped at 30% of the first pass on the same DRT-1231 pin (u_assign.g_entry[59].entry_code[3] SE)
top-balance1,1fc7f15 with the clock balance step (separate work area),dpa_top,first ECO step with clock gate balance (stopped),,,,,,,,28 gates planned on the route stage's extraction; repair_design stopped on EST-0104 after the moves
top-balance2,1fc7f15 with the clock balance step (separate work area; 8 threads),dpa_top,first ECO step with clock gate balance,14.2,,-243.8,,0,,,tail gate taken to the register tree's root net: root load 24.6 to 79.1 fF; top registers 420.4 to 694.8 ps at SS (402.5 to 527.0 without the step); not adopted
top-balance3,1fc7f15 with the revised clock balance step (separate work area),dpa_top,clock gate balance on the placement estimate (no routing),,,,,,,,27 gates planned; tail group 32.7 ps earlier on the estimate (56.3 planned on the extraction); delay-buffered groups 23 to 25 ps later; mean 2.7 ps later; no other group moved more than 4 ps
views-nodrive,1fc7f15 with views written without driving cells (scratch),dpa_partition,fast view and top hold at the partition pins (closing database of top-flat7),,,,,,,,input hold arcs 3.5 to 4.8 ps longer; worst link into u_part0..3 reads 96.7 25.0 34.0 67.3 ps at FF (100.9 29.5 37.7 71.0 with the old views; flat 78.8 5.9 16.4 46.7)
release-1.0,1fc7f15,both,make signoff from an empty build folder (clean checkout; 192.8 min wall time),53.2,0,5.8,227,0,5730,,partition SIGNOFF PASS; top SIGNOFF OPEN (electrical: 35 slew pins at SS worst 516 ps); flat timing passes SS and FF in both modes (hold +5.1 ps FF); clock record: insertion 489.4 ps SS; skew 96.6 ps SS passes and 109.3 ps FF fails; own checks pass; failed only on clock-record
release-1.0-partition,1fc7f15,dpa_partition,signoff run --release on the release-1.0 build,129.4,0,9.2,0,0,6875,,SIGNOFF PASS (28 checks); 43.4 mW
release-1.0-top,1fc7f15,dpa_top,signoff run --release on the release-1.0 build,53.2,0,5.8,227,0,5730,,SIGNOFF FAIL: 28 groups pass; electrical fails (35 pins over 320 ps at SS; worst 516 ps at wire9506/A); 217.8 mW
top-balance4,1fc7f15 with the revised clock balance step (separate work area; 8 threads; niced),dpa_top,first ECO step with clock gate balance,40.8,,-20.6,,0,,,27 gates moved and 27 delay buffers; tail root buffer beside its gate; top registers 401.1 to 480.6 ps at SS on the step's extraction (402.5 to 527.0 without the step); 55 slew pins after the step; kept
top-post1,1fc7f15 with the clock balance step and the trunk arm guides (copy of the release-1.0 build),both,make signoff from the top's first ECO step (166.0 min beside a CI run),45.5,0,4.7,227,0,5822,,partition SIGNOFF PASS; top SIGNOFF OPEN (electrical: 51 slew pins at SS worst 566 ps; 35 in release-1.0); arms on M6; clock pins within 2.5 ps; skew 98.7 ps SS and 77.0 ps FF (pass); insertion 474.2 ps SS; flat timing passes (hold +4.7 ps FF); own checks pass
main-full1-partition,0de0f91,dpa_partition,make signoff from an empty build folder (clean clone; partition and views in 68 min),129.4,0,9.2,0,0,6875,,SIGNOFF PASS (27 checks); 43.4 mW; views written without driving cells
main-full1-eco-slew,bdf2f82,dpa_top,third ECO step: slew and hold repaired on the second step's extraction and only the changed nets routed (stopped),49.6,0,-1.2,,1007,,,139 buffers in 103 nets and 5 hold buffers; the router stopped on DRT-1231 at u_assign.g_entry[59].entry_code[3]/SE and the retry freed 954 nets within 5 um and got past it; the route then ended with 1007 violations after 64 iterations (752 shorts along the north strip and in the centre); stage failed and the step was taken out
main-full1,bdf2f82 (started at 0de0f91; third ECO step passed through by hand),dpa_top,make signoff from an empty build folder with the recipe's tail replayed by hand (top sign-off beside the partition's; power/ir/levels rerun with --only),44.1,0,0.8,201,0,5832,,SIGNOFF FAIL: hold -1.2 ps SS at u_part2/up_data[114] to g_receive[2].receive_word[114] (+1.3 TT; +0.8 FF); electrical open: 47 slew pins at SS (36 TT; 34 FF) worst 645 ps at wire10079/A; 218.0 mW; IR passes; flat timing setup +86.5 ps SS but hold -7.3 ps SS and -2.8 ps FF on that link; clock record: insertion 494.2 ps SS; skew 117.0 ps SS fails and 80.8 ps FF passes; top registers 423.5 to 494.2 ps SS; own checks pass
main-full2,f28fabd (started af7daf3),dpa_top,"make signoff from empty, whole",55.8,0,4.0,246,0,5713.9,,"5 h 21 min; SIGNOFF FAIL in the run on slack (stale hold row only) and electrical: 57 slew pins SS (worst 677 ps), 8 capacitance pins (hold buffers, 36.2 fF); hold +25.0 SS, +14.2 TT, +4.0 FF; 217.8 mW; flat setup +59.2 SS, hold +18.8 SS, +4.0 FF; clock record skew 68.2 SS, 90.1 FF, insertion 446.7 SS; own checks pass"
main-full2-partition,f28fabd (started af7daf3),dpa_partition,"make signoff from empty, whole",129.4,0,9.2,0,0,6875.1,,"SIGNOFF PASS, 27 checks; 43.4 mW; views byte-equal to main-full1"
main-full2-pending,f28fabd,dpa_top,"signoff --only lock,slack,electrical",55.8,,4.0,,,,,"with hold, link-register and skew rows removed and capacitance row added: slack passes, electrical open on its rows"
main-full3-partition,da8c32c,dpa_partition,"make signoff from empty, partition part (replacement machine)",129.4,0,9.2,0,0,6875.1,,"SIGNOFF PASS, 27 checks; 43.4 mW; figures equal to main-full2; partition and views 2 h 48 min, detailed route 2 h 05 min at 12 threads"
main-full3-holdmargin,740c5b6,dpa_top,"trial on main-full3's 4_cts.odb, placement estimates, no repair",,,,,,,,"endpoints under the 10 ps hold margin: 98 with the partitions' 29 ps clock pin uncertainty, 305 (209 scan inputs) with main-full2's 16 ps on the 624 receiving clock pins, 112 (2 scan inputs) with the partitions' early derate at 0.91 instead"
main-full3-reroute,none (not committed),dpa_partition,"trial: 30 nets over a 150 ps slew limit routed alone inside their pin boxes, on main-full3's 5_2_route.odb",,,,,,,,"stopped: the router assigned tracks for the whole block and took 6.5 minutes for 10% of its first pass at 3 threads; the addition was dropped"
main-full3,740c5b6 (started da8c32c),dpa_top,"make signoff from empty (replacement machine), stopped by hand",58.7,0,10.0,246,,,,"top built from 14:41; global route 246 overflowing edges and chain gap -54.3 ps (2 buffers removed) as in main-full2, setup +58.7 ps SS, hold +10.0 ps FF at global route; stopped by hand at 16:45 in the top's detailed route, before its ECO"
main-full4-partition,68607fc (build of main-full3),dpa_partition,"make signoff resumed on main-full3's build folder, partition sign-off",129.4,0,9.2,0,0,6875.1,,"SIGNOFF PASS, 27 checks; 43.4 mW; views written again and found unchanged by the top's stamps; sign-off 18:40 to 19:12 at 4 threads"
main-full4-route,68607fc (build of main-full3),dpa_top,"make signoff resumed on main-full3's build folder, top detailed route",,,,,0,,,"18:40 to 20:06 at 12 threads (router 5,102 s); 0 violations"
main-full4-eco,68607fc (build of main-full3),dpa_top,"first ECO step, closing extraction",60.4,0,2.6,,0,,,"20:06 to 21:49 at 12 threads; repair_design found 514 slew and 10 capacitance misses, 1,240 buffers; 53 hold buffers; 33 slew and 0 capacitance misses after; hold is the worst of both corners; partitions' clock pins 150.7 to 163.6 ps SS, 111.1 to 122.2 ps FF (east pair late)"
main-full4-ecohold,68607fc (build of main-full3),dpa_top,"second ECO step, cut off",,,,,,,,"first build of the partition derate (740c5b6): derate 0.91, 205 slew and capacitance buffers on 124 nets, 12 hold buffers; the machine was shut down in the step's detailed route at about 22:30 and the build folder was lost; no figure past the hold repair"
main-full5-partition,3d4beff,dpa_partition,"make signoff from empty (replacement machine), partition part",129.4,0,9.2,0,0,6875.1,,"SIGNOFF PASS, 27 checks; 43.4 mW; partition and views 2 h 38 min (23:07 to 01:45), detailed route 1 h 39 min at 12 threads; sign-off 26 min at 4 threads"
main-full5-grt,3d4beff,dpa_top,"make signoff from empty (replacement machine), top to global route",58.7,0,10.0,246,,,,"top 01:45 to 03:52 through global route; figures equal to main-full3 (hold +28.3 SS); repair_design on global-route parasitics 3,463 s on one thread; detailed route 03:53 to 04:53, stopped by hand in its third pass"
main-full6-partition,e7adfa5 (build of main-full5),dpa_partition,"make signoff resumed on main-full5's build folder, partition sign-off",129.4,0,9.2,0,0,6875.1,,"SIGNOFF PASS, 27 checks; 43.4 mW; 06:10 to 06:46 at 4 threads beside the top"
main-full6-route,e7adfa5 (build of main-full5),dpa_top,"top detailed route",,,,,0,,,"06:10 to 07:23 at 12 threads (router 4,336 s); 0 violations"
main-full6-eco,e7adfa5 (build of main-full5),dpa_top,"first ECO step, closing extraction",27.7,0,2.6,,0,,,"07:23 to 08:53 at 12 threads; 1,198 buffers on 460 nets, 1 hold buffer; 55 slew and 1 capacitance misses after; east pair of partition clock pins 9.4 to 10.0 ps late at SS, made in the east trunk branch"
main-full6-ecohold,e7adfa5 (build of main-full5),dpa_top,"second ECO step, closing extraction",66.9,0,6.1,,0,,,"08:53 to 10:05 at 12 threads; first complete build of the partition derate (740c5b6): 186 buffers on 120 nets, 8 hold buffers; 26 slew and 0 capacitance misses after"
main-full6-signoff,e7adfa5 (build of main-full5),dpa_top,"top sign-off, flat timing and clock record",63.2,0,6.1,,0,5684.0,,"SIGNOFF FAIL on electrical only (24 slew pins at SS, worst 681 ps at wire8358/A; 0 capacitance pins, so the stale pending row failed); OPEN with the pending rows updated; hold +23.8 SS, +15.7 TT; 217.7 mW; flat timing and clock record pass (skew 66.2 SS, 89.0 FF; insertion 441.8 SS); own checks pass; make signoff 06:07 to 11:34"
main-full7-partition,bdc89b9 (bench files of 01dc26a at sign-off),dpa_partition,"make signoff from empty, partition through views and sign-off",129.4,0,9.2,0,0,6875.1,,"SIGNOFF PASS, 27 checks; 43.4 mW; partition and views 00:18 to 01:46 (detailed route 58 min at 12 threads)"
main-full7-place0,bdc89b9,dpa_top,placed,142.9,0,,,,,,"clock gate spread check fails: u_ingress.u_tail_gate 70.3 um and u_merge.u_output_gate 70.6 um (limit 70, 5 um kept in hand); top synthesis 29177 cells; run stopped at 02:28 in global route"
main-full7-place,993f9ff,dpa_top,placed,143.3,0,,,,,,"farthest register 65.2 um from its clock gate with 10 um kept in hand; ideal clock"
main-full7-cts,993f9ff,dpa_top,tree,38.1,0,7.7,,,,,"2311 hold buffers; hold +10.4 SS; worst setup out_ready and in_valid to the port clock gates"
main-full7-grt,993f9ff,dpa_top,global route,-45.3,-45.3,6.8,400,,6223.1,,"03:00 to 04:05; repair_design 34 min on one thread; M6 171 M7 210 overflowing edges; setup miss u_merge.g_receive[3].receive_word[117] to u_merge.out_data[501] behind a 525 ps slew; 194 slew pins on the estimate; 2708 hold buffers (4.44%)"
top-p6,286612e with PLACE_DENSITY 0.55 (trial clones),dpa_top,global placement (stopped),,,,,,,,"placement density 0.55, with the staging SRAMs 8 um and with them 6 and 3 um from the inner partitions: global placement diverged (overflow 0.93 after 2,100 iterations, wire length 4.0e5 to 1.1e7 um); stopped"
top-p7,286612e with the staging SRAMs 6 um (west) and 3 um (east) from the inner partitions (trial clone),dpa_top,placed,166.0,0,,,,,,"channel between the stacks 54.5 um (47.5); densest 10 um bins 87 and 96% at the stacks' pin edges (82 and 86% in main-full7's placement); the strips beside the inner partitions empty; 918 registers drawn to their gates"
top-p8,as top-p7 with PLACE_DENSITY 0.60,dpa_top,placed,116.3,0,,,,,,"densest bins 86 and 96% at the stacks' pin edges; setup 27 ps worse than main-full7's placement"
top-p9,as top-p7 with CELL_PAD_IN_SITES_DETAIL_PLACEMENT 1,dpa_top,placed,157.2,0,,,,,,"densest bins 78 and 85% at the stacks' pin edges"
main-full7-route,993f9ff (resumed at 286612e),dpa_top,"top detailed route, timing on the first ECO step's extraction",-80.4,-80.4,3.3,,0,,,"06:17 to 08:18 at 12 threads, 43 passes; hold -4.6 ps at SS (TNS -41.9, u_part2 up_data to its receive registers); 332 slew pins at SS, 95 at FF; setup miss on the endpoint of global route, QN at 42.6 fF and 560 ps slew"
top-p10,286612e without the post-placement hook (trial clone),dpa_top,placed,276.9,0,,,,,,"no register drawn to its gate or into the centre: the channel's edge bins read 62 to 80% (77 to 106% with the hook), the strip beside the input SRAMs 74 to 90%; gate spread not met (hook left out)"
top-p11-place,aec247f with the clock gate clones added to the post-placement hook (trial clone),dpa_top,placed,142.0,0,,,,,,"9 gates cloned into 48 copies (193 gates), 377 registers drawn (936); farthest register 52.8 um from its gate; channel edge bins 58 to 81% (77 to 106% in main-full7)"
top-p11-cts,as top-p11-place,dpa_top,tree,29.0,0,4.6,,,,,"2205 hold buffers; hold +10.1 SS"
top-p11-grt,as top-p11-place,dpa_top,global route,40.0,0,8.4,306,,,,"route_repair.tcl 44 min (repair_design 32); 865 slew and 116 capacitance misses repaired with 1609 buffers; 42 hold buffers; 219 slew pins on the estimate; M2 to M5 5 overflowing edges (19 in main-full7)"
top-p11-route,as top-p11-place,dpa_top,top detailed route,,,,,0,,,"09:48 to 10:33 at 12 threads beside main-full7's first ECO step; 12 passes (23470 5638 4812 603 187 ... 0); router 2680 s"
main-full7-eco,993f9ff (resumed at 286612e),dpa_top,"first ECO step (stopped)",,,,,34,,,"08:19 to 10:44 at 12 threads; 1862 cells new, resized or moved, 2587 nets; whole-top route at 34 violations after 22 passes (46831 after the first); stopped when main took the clock gate clones"
main-full8-route,5ff9cb5 (trial top-p11's build folder),dpa_top,"top detailed route, timing on the first ECO step's extraction",25.7,0,4.0,,0,,,"route of top-p11-route; hold +13.8 SS; 326 slew pins at SS, 118 at FF; worst setup out_ready to the enable of u_merge.u_output_gate's eighth copy"
main-full8-eco,5ff9cb5,dpa_top,"first ECO step, closing extraction",-376.3,-1364.8,-27.0,,0,,,"10:33 to 11:47 at 12 threads; 1948 cells, 2857 nets; whole-top route clean after 20 passes; clock balance moved 73 of 193 gates (88 delay buffers), 23 onto delaynet_9_clk and 22 onto delaynet_20_clk; 8 clock pins over 55 ps up to 107.3; 76 slew, 2 capacitance; both corners in one session"
main-full8-eco2,5d0e0e1 (main-full8's build folder),dpa_top,"first ECO step again without gate moves, closing extraction",-118.8,-133.4,-166.4,,0,,,"13:03 to 13:59 at 12 threads; 1649 cells, 2343 nets; three clock slew copies; delaynet_3_clk routed 380 um on M6 and M7 (140 before), leaf buffer inputs 520 to 527 ps; hold -188.8 SS; 46 slew pins at SS; routed_timing.tcl one corner a session"
main-full9-place,c0de6eb,dpa_top,placed,212.1,0,-15.4,,,,,"28798 cells in synthesis; 46 clock gate copies (191 gates), 400 registers drawn; hold before the tree"
main-full9-cts,c0de6eb,dpa_top,tree,41.8,0,8.1,,,,,"2157 hold buffers; hold +11.6 SS"
main-full9-grt,c0de6eb,dpa_top,global route,37.5,0,3.8,431,,,,"53 min (repair_design 1842 s): 971 slew misses repaired with 1736 buffers, 52 hold buffers; hold +10.5 SS; M6 200 and M7 223 overflowing edges, M2 to M5 8"
main-full9-route,c0de6eb,dpa_top,top detailed route (not ended),,,,,1,,,"from 14:19 at 12 threads; passes 24753 6854 6093 1258 639 412 322 ... 71 after 17 ... 1 (M3 spacing) after about 33; a pass between the 49th and 57th ran about 100 minutes; a later one stood at 80% for 45 minutes; stopped at 18:27, not ended"
main-full8-eco3,5d0e0e1 with eco_procs.tcl of 9b00817 (main-full8's build folder),dpa_top,"first ECO step, trial at 4 threads (not ended)",,,,,,,,"from 16:21 beside main-full9's route; clock slew copies as in main-full8-eco2; 6 changed clock nets routed on every layer; first detailed route pass 30190 violations; stopped at 17:26 by a memory guard (under 5 GB left), no result"
route-cleanup1,2370887 (flow/top/trials/route_cleanup.tcl; main-full8's route stage),dpa_top,"trial: wires round two router markers taken off and routed again",,,,,,,,"432 nets freed within 2 um of two markers at x 319 to 320 um, y 105 to 107 um; detailed_route -droute_end_iter 10 at 3 threads: pin access 5 min 48 s, first pass at 18 GB with 780 violations at 20%, stopped by DRT-1231 on u_distributor.g_dealer[3].second_data[87] SE after 11 min; not adopted"
main-full9-route2,2370887,dpa_top,"top detailed route, 40 passes",,,,,1,,,"19:14 to 20:19 at 12 threads (1 h 05 min 42 s, peak 22.5 GB); same passes as main-full9-route; 1 violation left, M3 spacing of clknet_leaf_14_clk_regs to a VSS via-stack pad at x 320.03 um, y 105.28 um; the first ECO step routes every net again"
main-full9-eco,7bc8c7e (main-full9's build folder),dpa_top,"first ECO step, closing extraction, one corner a session",18.0,0,-104.2,,0,,,"20:36 to 22:07 at 12 threads; summary before (both corners in one session): setup +23.7, hold -2.7, 240 slew, 3 capacitance, 7 clock pins over 55 ps up to 202.9; 6 clock slew copies, 1324 cells, 1913 nets, 12 changed clock nets on every layer; route clean after 33 passes (30703 after the first); hold -75.6 SS (TNS -4324.2), FF hold TNS -35437.9; delaynet_18_clk 246 um with 129 um on M5 (210 um on M6 and M7 before)"
main-full9-eco-hold,7bc8c7e,dpa_top,"second ECO step, summary (both corners in one session)",-50.9,,0.2,,0,,,"498 hold endpoints, 30 hold buffers, 305 repeaters for 158 slew and 2 capacitance misses; route clean after 33 passes; done 23:19; 109 slew and 3 capacitance misses after"
main-full9-eco-swap,7bc8c7e,dpa_top,"third ECO step, summary (both corners in one session)",6.5,,0.2,,0,,,"faster flavours for pins over the slew limit; done 23:20; final stage done 23:23"
main-full9-signoff,7bc8c7e,dpa_top,sign-off,6.2,0,0.2,,0,6333.9,,"SIGNOFF FAIL on clocks (port skew 153.8 ps at SS, limit 58.8, 65 of 1168 port registers) and electrical (76 slew pins at SS, worst 783.9 ps at wire2185/A; 3 capacitance pins, worst hold9205/Y 32.8 fF); slack passes every mode and corner (hold +12.2 SS, +17.1 TT); DRC, LVS, gatesim 24 of 24, bench 15 of 15 pass; 219 mW; IR 2.09%; 23:23 to 23:48 at 8 threads"
main-full9-partition-signoff,7bc8c7e,dpa_partition,sign-off,129.4,0,9.2,,0,6875.1,,"SIGNOFF PASS (27 checks); 43.4 mW; beside the top's first ECO step"
main-full9-flat,7bc8c7e,flat,flat timing,1.3,0,0.2,,,,,"passes in both modes at SS and FF: hold +9.5 SS; shift setup +5137.7 SS"
main-full9-clock-record,7bc8c7e,flat,clock record,,,,,,,,"insertion 574.2 ps SS and 395.8 ps FF (limit 595) pass; skew 212.9 ps SS and 180.4 ps FF FAIL (limit 100)"
