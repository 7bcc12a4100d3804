Top ECO in the chain: slew, clock slew and hold repaired on the routed top
=========================================================================

The scripted ECO (``flow/top/eco.tcl``, ``make top-eco``) now stands between the route stage and the final stage: it reads the route stage's ``5_3_fillcell.odb``, and its ``5_4_eco.odb`` becomes ``5_route.odb``, which the final stage reads. It repairs on the extraction of the routed wires, routes the whole top again and stops unless the detailed router ends without a violation. All runs below start from the database of top-route2 (flow of commit e1e5cd8), at 6 threads.

Before the ECO, with the flow's extraction read at both corners (as in top-signoff4)::

  ECO before: 201 slew, 0 capacitance violations
  ECO before: clock pin u_distributor.g_dealer[2].link_kind[0]$_DFF_P_/CLK 62.2 ps on clknet_4_15__leaf_u_distributor.g_dealer[2].high_clk
  ...
  ECO before: clock pin u_merge.g_receive[1].u_receive_gate.u_icg/CLK 108.6 ps on delaynet_25_clk
  ECO before: clock pin u_merge.g_receive[3].receive_word[68]$_DFF_P_/CLK 142.4 ps on clknet_4_12_0_u_merge.g_receive[3].receive_clk
  ECO before: 6 clock pins over 55.0 ps

Clock slew
----------

The three clock pins that sign-off found over 60 ps at TT (top-signoff4) sit 40 um from the leaf buffer that drives them: ``receive_word[68]`` at x = 395.7 um on a leaf whose other sinks are at x = 435, the ``g_receive[1]`` clock gate 40 um west of its delay buffer, and four ``g_dealer[2]`` link registers 41 um east of theirs. On these leaves the slew is set by the wire, and the slow corner reads within 3 ps of TT (142.4 ps at SS against 139.4 ps at TT), so the ECO reads the slow corner with 5 ps in hand (55 ps) and puts a BUFx4f beside each such group of sinks, which then drives them alone. The trunk's ends at the partitions' and SRAMs' clock pins read 110 to 114 ps at SS but pass at TT, and are left out: a buffer there would move a whole partition's clock.

Run top-eco2: repeaters chosen without the dont-use list and without wire estimates
-----------------------------------------------------------------------------------

The first run in the chain repaired 442 slew and 8 capacitance violations with 392 buffers and 51 hold buffers, and the detailed router routed the whole top in 7 passes (16,157, 2,686, 2,066, 119, 3, 2, 2, 0 violations; 58 minutes at 6 threads). The result was far worse than the input::

  ECO after:
  worst slack max -218.5
  worst slack min 2.4
  ECO after: 395 slew, 136 capacitance violations

The worst path runs through a repeater that the ECO had inserted as a delay cell::

     1   80.0 1560.9  490.2 1105.4 ^ wire7035/Y (HB1xp67_ASAP7_75t_L)

Two causes, both in the script: loading a database applies none of the flow's dont-use list, which the flow's own steps set before each repair, so ``repair_design`` could take the HB delay cells as repeaters; and with no parasitic estimate set, the repairs took every net that they changed as having no wire (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``), so a small cell looked strong enough for a long link. The script now sets the flow's dont-use list before the repair, and sets the placement estimate before it reads the extraction, so that nets the repair leaves alone keep their extracted parasitics and the changed ones are estimated. A trial of the repair alone on the same database (run top-eco-trial, stopped after repair) then inserted 477 buffers (166 BUFx16f, 245 BUFx4f, 31 BUFx6f, 38 BUFx3) and 57 HB4xp67 hold buffers, without EST-0027; 10 pins were still over the limit with the extraction on the nets it left alone, and none with the placement estimate throughout.

The final stage had run on top-eco2's database; it was not signed off, and its results were overwritten.

Extraction before the database is written
-----------------------------------------

The ECO wrote its database after its closing extraction. Extraction reorders a routed net's wires in place, which an open OpenROAD issue (11471, "extract_parasitics corrupts the routing it measures") reports as not keeping their shapes; the flow's final stage writes its database before it extracts. The ECO now does the same, and a database without misses is copied rather than written after extraction.

Run top-eco3: stopped at detailed placement
-------------------------------------------

Eleven of the new link repeaters lay over the partitions, beyond the detailed placer's default reach::

  [INFO DPL-0034] Detailed placement failed on the following 11 instances:
  [INFO DPL-0035]  wire7413
  ...
  [ERROR DPL-0036] Detailed placement failed.

The ECO's detailed placement now takes the flow's ``DETAIL_PLACEMENT_ARGS`` (``-max_displacement {150 70}``), as the place stage does.

Run top-eco4
------------

``make top-final`` (flow of commit e06139b): the ECO added 3 clock slew buffers, 477 repeaters (40 cells resized) for 442 slew and 9 capacitance violations at 20% margins, and 57 HB4xp67 hold buffers for 56 endpoints under the 10 ps hold margin; detailed placement moved the 577 new and resized cells 0.2 um on average and 97.9 um at most. The detailed router routed the whole top in 7 passes (16,405, 2,748, 2,299, 59, 10, 10, 0 violations), 78 minutes at 6 threads, partly beside other runs. With its closing extraction at both corners::

  ECO after:
  worst slack max 34.0
  worst slack min 5.3
  tns max 0.0
  ECO after: 51 slew, 0 capacitance violations
  ECO after: clock pin u_merge.g_receive[3].receive_word[110]$_DFF_P_/CLK 59.5 ps on clknet_4_15_0_u_merge.g_receive[3].receive_clk
  ...
  ECO after: 7 clock pins over 55.0 ps

The seven clock pins (59.0 to 59.6 ps at SS) are a leaf next to the repaired one, under sign-off's 60 ps. The 51 slew misses are mostly inputs of the flow's own link repeaters (``wire2878/A`` 826 ps, ``wire2906/A`` 816 ps, ``wire1592/A`` 786 ps), and some merge receive registers of ``u_part3``'s up-link: the repair sized the new repeaters by the placement estimate, and the routed links over and round the partitions came out longer. A trial on the same database sized changed nets by the global route instead (run top-eco-grt: a global route of the whole top, ``global_route -start_incremental``, ``estimate_parasitics -global_routing``, then the extraction read for the nets left alone). With the clock slew buffers inserted after that global route, the resizer's placement check stopped OpenROAD with signal 8 in ``dpl::Opendp::pointOffMacro``; with them inserted before it, ``repair_design`` stopped at its first thousand nets::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37866_/Y' and net '_19939_' at grid (404985, 101175): found route to 1 pins, expected 10

So the remaining misses wait for another way of sizing the repeaters: a second ECO round on the routed result, or repair at the route stage's global route with margins set from these links.

The final stage then ran on the ECO's database (4 minutes).

Whole sign-off after the ECO (run top-signoff5)
-----------------------------------------------

``signoff run signoff/dpa_top.toml -j 6 --record`` on top-eco4's databases: SIGNOFF FAIL with 26 groups passing (setup +41.3 ps at SS, hold +5.3 ps at FF, 217.1 mW, IR drop and drc as before, drc 40 minutes). Open: gatesim (0 of 24, as before) and electrical (51 pins over 320 ps at SS, 38 at TT, 36 at FF; worst 826 ps). The clocks group failed only on its pending row::

  FAIL  clocks       10 of 11 items passed, 578 s
          fail pending/slew/*: nothing fails under the pending row dpa_top:clocks:slew/*: remove the row

The row was removed, and ``signoff run --only clocks,electrical`` (run top-clocks5) was run with the new pending list. The record (``runs/signoff.csv``) took top-signoff5's figures; cell area rose 1.8% (5,286.8 to 5,382.9 um2) and wire length 1.0%.

Own checks on the ECO's databases:

- ``make targets``: hold buffers 262.2 of 5,382.9 um2 (4.87%), SLVT 2,939 of 33,263 cells (8.8%), channels 11.79 um.
- The scan-input proof (``scripts/check_scan_inputs.tcl``) on ``6_final.odb`` as well as on ``4_cts.odb``: 69 ports reach 9 scan inputs enabled by ``scan_en`` and 60 partition scan inputs.
- ``make top-scan-check``: 69 chains, 51,583 bits and 1,469,248 flop values compared, 0 mismatches.

Flat timing and clock record (run top-flat3)
--------------------------------------------

``make flat-timing`` and ``make clock-record`` on top-signoff5's and partition-final3's netlists and parasitics:

==========================  ==================  ==================
func mode                   SS                  FF
==========================  ==================  ==================
setup WNS                   +42.3 ps            +283.4 ps
hold WNS                    +29.0 ps            +0.8 ps
insertion                   505.1 ps            354.5 ps
skew, both levels           134.3 ps            126.7 ps
==========================  ==================  ==================

The shift mode passes too (hold +0.8 ps at FF, +29.0 ps at SS). The two down-links into ``u_part1`` that missed hold by 2.4 ps in top-flat2 took hold buffers under the ECO's 10 ps margin, and the flat hold now passes, by 0.8 ps. At SS the top's registers sit at 379.7 to 505.1 ps (mean 429.1 ps), the partitions' at 370.8 to 497.1 ps (means 417.1 to 436.5 ps); the partitions' in-context latency is 274.0 to 279.0 ps against the 268.0 ps that their budgets assume.

Partition rebuilt with the RTL change for the top's gate-level simulation (run partition-rb1)
-------------------------------------------------------------------------------------------

The change that makes the queue and credit checks wait for the first reset (due since top-signoff2) was applied to commit cd2ce22 in a separate work area, and the partition built from it to its views with the committed flow (about 2 hours at 8 threads): 0 router violations, setup +146.9 ps and hold +3.1 ps at sign-off. Its whole sign-off run passed 26 checks and failed IR drop::

  fail drop/VDD: 0.55486 % (at most 0.5), 3.88 mV at clkbuf_3_4__f_clk_regs (102.438, 61.29)
  fail drop/VSS: 0.547 % (at most 0.5), 3.83 mV at clkbuf_3_4__f_clk_regs (102.438, 61.02)

The landed partition (partition-final3) drops 0.467%, at another buffer of the same tree. The worst point lies 0.5 um from an M5 strap, and the neighbouring cells read 0.2 mV better, so the drop gathers under the register tree's large buffers rather than along the rails. The hotspot sits in a cluster of the register tree's BUFx24 buffers: over twenty lie within 6 um of it, most of them leaves of lane 4's gated clocks. The rebuild is not used.

A second rebuild with the same RTL change and the M5 straps at half the pitch (2.7 um in place of 5.4 um; run partition-rb2, separate work area) routed without a violation and passes sign-off's IR drop check alone (``signoff run --only ir``): 0.253% on VDD and 0.214% on VSS. Its flow report reads setup +98.0 ps, against +149.0 ps for partition-rb1, since the straps take M5 tracks. Its whole sign-off was not run, and it is not landed: the grid change and the RTL change go in together, with the partition's whole sign-off and the top's rebuild after them.

Stage digests and a rerun stopped in synthesis
----------------------------------------------

The stage digests now write the project's root as ``<root>`` and hash file content alone (commit 724c082), so that a checkout in another folder with the same content reuses the stages. The first ``make top-final`` after that change found every digest of the top changed and began the top again from synthesis; it was stopped within a minute, after ORFS's ``clean_synth`` had removed the synthesis results (``1_2_yosys.v``, ``1_synth.odb``). Synthesis was run again into the same work area, and its netlist is the one that the stages after it were built from: flattened as sign-off flattens it, all 6,062 registers of the new netlist have the same clock, data and output nets, by Yosys's net numbers, as in the netlist that top-signoff4 flattened. The stages from floorplan to route were then stamped with the new digests, without running again, since nothing they read had changed.

Top rebuilt on the rebuilt partition (runs top-route6, top-eco5, top-signoff6, top-flat4)
----------------------------------------------------------------------------------------

The partition's RTL change, its M5 straps at half pitch and its ECO stage gave new views (run partition-final5, repeated from an empty build folder as partition-final6 with the same figures), so the top was built again from synthesis with ``make top-final`` at commit 61c571e: the ECO now estimates changed nets at twice the platform's wire RC and repairs hold only (commit b5dbf03). Global route left 303 overflow edges on M6 and M7 to the detailed router (219 in top-grt10), which routed the top without a violation in 26.5 minutes at 12 threads. The ECO found 190 slew misses, added 10 clock slew buffers and 1,161 repeaters in 442 nets, repaired hold to +10.0 ps on its estimates, and routed the whole top again without a violation in 24.3 minutes::

  ECO before: 190 slew, 0 capacitance violations
  [INFO RSZ-0038] Inserted 1161 buffers in 442 nets.
  ECO after: 39 slew, 0 capacitance violations
  worst slack min -43.9

The whole sign-off run (top-signoff6, ``--record``) passes 26 groups. Gate-level simulation passes all 24 runs, so its pending row is gone. It fails on hold and stays open on slew::

  fail hold/func/SS: -0.043884 ns (at least 0), u_part3/up_data[126] to u_merge.g_receive[3].receive_word[126]$_DFF_P_/D; 10 of 13889 endpoints miss
  fail hold/func/FF: -0.019834 ns (at least 0), u_distributor.g_dealer[0].link_lane[1]$_SDFF_PP0_/QN to u_merge.skid_data[460]$_DFF_P_/SI; 8 of 13889 endpoints miss
  fail slew/func/SS: 39 pins over; worst wire8399/A 1.293 ns (at most 0.32), wire8417/A 1.19 ns (at most 0.32)

What was read, and what it shows:

- ``u_merge.g_receive[3]``'s gated clock. Placement put that receiver's 128 registers in two groups on either side of the output staging SRAMs, which stand at x 399.2 to 432.4 um: near x 394 um to the west and x 435 um to the east. The tree builder read a sink region of 46 by 23 um, and its report gives an average sink wire of 61.1 um (9.2 um for ``g_receive[2]``). Its clock gate, an ICGx1 instantiated in the RTL and kept out of resizing by the dont-use list, stands at x 396 um. The tree's root buffer stands 38 um away at x 434.5 um, just east of the SRAMs, as do most of the buffers of its last level, which drive registers back across the SRAMs at x 394 um. In the flow's final report the gate's output reads 312 ps of slew at SS on 19.9 fF, and the clock reaches the far registers up to 766.8 ps from the ``clk`` port. The data from ``u_part3`` arrives 719.3 ps in. Hold misses by 43.9 ps there at SS. The flat clock record reads 718.3 ps of insertion at SS against 595 ps, and 345.5 ps of skew. In top-flat3 every register of the top was within 505.1 ps. The earlier database was not kept on this machine, so its tree was not compared with this one.
- The ECO's clock slew buffers sit on the leaves of that tree, beside the far registers, and add up to 45 ps of delay there. Hold was repaired before the whole top was routed again, on estimates for the changed nets; the routed leaves came out slower than estimated.
- The worst slew pins are ECO repeaters on links from the west edge. ``wire8400`` at x 3.5 um drives ``wire8399`` at x 155.5 um, 152 um away across ``u_part0``: the repeaters that the repair planned over the partition have no row there, and the detailed placer moves them to the die's edge or to the channel. The flow's displacement limit allows that move (run top-eco3). Max displacement in the ECO's legalisation was 145 um.

- Flat hold at FF. Listed endpoint by endpoint (``report_checks -path_delay min -format end -slack_max 0`` on the flat session of ``make flat-timing``), 8 of the 18 misses lie in the top and 10 inside the partitions; the eight worst are::

    u_merge.skid_data[460]$_DFF_P_/SI                                -19.83
    u_merge.skid_keep[2]$_DFF_P_/D                                    -7.83
    u_merge.g_receive[3].receive_word[126]$_DFF_P_/D                  -6.87
    u_merge.skid_keep[1]$_DFF_P_/D                                    -6.65
    u_merge.skid_keep[0]$_DFF_P_/D                                    -5.90
    u_merge.skid_keep[3]$_DFF_P_/D                                    -5.29
    u_part1/gen_lane[4].u_lane/u_dispatch/default_next[2]$_DFF_P_/D   -4.96
    u_part0/gen_lane[4].u_lane/u_dispatch/default_next[2]$_DFF_P_/D   -3.62

  The same register misses in ``u_part3`` (-3.57 ps) and ``u_part2`` (-2.96 ps), and six endpoints of ``u_part1`` miss by 0.00 to 1.05 ps (three lane table SRAM inputs and three lane registers).

  The partition's own worst hold path at FF ends at lane 4's ``default_next[2]`` with +0.36 ps (run partition-final6). In context it reads 3.3 to 5.3 ps worse, so the partition's hold repair needs that margin.

A second ECO pass on this database (trial top-eco-trial7, separate work area, the clock slew step left out) stopped at once in the repair with ``EST-0104 inconsistent parasitics state`` and was not followed up.

==========================  ==================  ==================
figure                      top-signoff5        top-signoff6
==========================  ==================  ==================
setup WNS (SS)              +41.3 ps            +45.0 ps
hold WNS                    +5.3 ps (FF)        -43.9 ps (SS), -19.8 ps (FF)
slew pins over (SS)         51, worst 826 ps    39, worst 1,293 ps
gate-level simulation       0 of 24             24 of 24
clock slew (TT)             passes              52.8 ps, passes
cell area                   5,382.9 um2         5,565.8 um2
power (workload)            217.1 mW            217.4 mW
IR drop                     2.10% VDD           2.09% VDD, 1.98% VSS
flat insertion (SS)         505.1 ps            718.3 ps
flat skew (SS, FF)          134.3 ps, 126.7 ps  345.5 ps, 201.6 ps
flat hold (SS, FF)          +29.0 ps, +0.8 ps   -42.7 ps, -19.8 ps
==========================  ==================  ==================

The project's other checks on this build pass: hold-buffer area 5.47% and SLVT share 8.6% at the top (partition 1.34% and 20.1%), channels 11.79 um, the scan-input proofs, the four-state reset check, and scan shift through all 69 chains of the routed top (0 mismatches in 51,583 bits and 1,469,248 flop values). The next step is at the tree, not the ECO. The receive gates' registers need to be kept together, or the gate's output needs a buffer beside it before the tree is built. The ECO also needs repeaters for links that cross a partition placed in the channels at each end, not where the legaliser drops them.
