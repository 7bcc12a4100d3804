Top clock across corners and hold out of the partitions (run main-full2)
=======================================================================

Run main-full1 left the clock record's skew at 117.0 ps at SS (80.8 ps at FF) and the top's sign-off with one hold miss of 1.2 ps at SS on a link out of ``u_part2``. This record reads the causes on main-full1's databases, gives the changes made for each, how each was tried before the build, and the build that followed (run main-full2).

Causes read on main-full1's databases
-------------------------------------

Read with OpenROAD's timing engine on the top's routed database (``5_3_fillcell.odb`` with the route stage's extraction) and on its final database (``6_final.odb`` with ``6_final.spef``), with the flow's own libraries and the partition's views, at SS and FF. Arrivals are those of the clock's rising edge from the ``clk`` port, as the sign-off command's clock procedures compute them.

- **The port's delay chain.** The global-route stage (``flow/top/route_repair.tcl``) sets the chain so that the mean top register comes nearest "the partition clock pins' mean arrival plus 280 ps". On the final database the four partition clock pins read 152.4 to 154.7 ps (mean 153.5 ps) at SS, and the partitions' registers a mean of 407.4 ps in flat timing: 253.9 ps behind the pin as the top reads it. The 280 ps came from run top-flat1, read from the trunk's cells rather than the pin, before the partition's tree changed. With it the step removed two buffers (gap -66.6 ps, 30.5 ps a buffer) where the measured latency calls for three, and the top's registers ended 45.7 ps behind the partitions' at SS (mean 453.1 ps).
- **Corner scaling.** The top's path to its registers is mostly cells (the chain and the tree), the partitions' mostly the trunk's wire: the top's registers stood 45.7 ps behind the partitions' mean at SS and 8 ps ahead of it at FF. Moving the whole top earlier therefore trades SS skew against FF skew, about 0.6 ps at FF for each ps at SS.
- **The staging SRAMs' lead.** The tree step clocks each staging SRAM about 30 ps ahead of the mean top register (26.2 to 33.4 ps in main-full1). On the route stage's extraction they stood 32.4 to 40.1 ps ahead, and on the final database 41.2 to 50.6 ps ahead at SS, so routing and the ECO add about 16 ps. At FF they were the design's earliest clock pins (233.1 to 240.9 ps, against 253.2 ps for the top's earliest register), which set the FF skew (313.9 - 233.1 = 80.8 ps). Their worst input hold slack was 13.8 ps on the routed database and 17.1 ps on the final one; their outputs' worst setup slack 368.7 ps.
- **The latest top registers.** On the final database the top's latest groups at SS were ``u_merge.g_receive[2]`` (490.1 to 494.2 ps) and ``u_merge.g_receive[3]`` (481.2 to 483.5 ps); the next, ``u_ingress.tail_data``, reached 473.2 ps. Both gates hang on ``delaynet_1_clk``, a net of the tree tool's delay chain whose pins lie 74 um apart (half perimeter) and which the router laid with a detour. The first ECO step found the ``g_receive[2]`` gate's clock pin at 59.8 ps against its 55 ps target and put a BUFx4f in front of it, which moved the gate's 128 registers later by the buffer's delay.
- **Hold out of a partition.** The second ECO step repairs hold with 21 ps more hold uncertainty at the partitions' clock pins, which covers links into a partition. On the link that missed, ``u_part2/up_data[114]`` to ``u_merge.g_receive[2].receive_word[114]``, the top read -1.21 ps at SS where flat timing read -7.3 ps (+0.8 and -2.8 ps at FF): the view's clock-to-output arcs read hold better than flat timing too, by 6.1 ps at SS and 3.6 ps at FF. 624 clock pins of the top's registers are reached from partition outputs.

Changes
-------

- Commit 83d892d, ``flow/top/route_repair.tcl`` and ``flow/top/post_tree.tcl``: the partitions' registers are taken to sit 254 ps behind their clock pins (280 before), at the tree step and at global route.
- Commit 83d892d, ``flow/top/post_tree.tcl``: after the tree step has chosen where each staging SRAM's own buffer takes its clock, a delay buffer goes in front of that buffer wherever it brings the SRAM's lead nearer 14 ps (the 30 ps aimed at, less the 16 ps that routing added in main-full1), and is taken out again where it does not.
- Commit 83d892d, ``flow/top/eco_hold.tcl``: while the second ECO step repairs hold, the clock pins of the top's registers and SRAMs that a partition output reaches (found from the timing paths out of the partitions' output pins) carry 8 ps more hold uncertainty, from the 6.1 ps gap with 2 ps in hand; it is taken off before the constraints are written, as is the other.
- Commit db11838, ``flow/top/eco.tcl``: a clock net whose far sinks are over the first ECO step's clock slew target gets a copy of its driver beside those sinks, fed from the driver's input, in place of a buffer in front of them; a net whose driver is not a buffer still gets the buffer.
- Commit f28fabd, ``flow/top/clock_balance.tcl`` and ``flow/top/eco.tcl``: on the route stage's extraction, a staging SRAM clocked earlier at FF than the top's earliest register by more than half a delay buffer gets delay buffers in front of its own clock buffer, one at a time and measured after each, up to three.

Trials before the build
-----------------------

- Tree step (``do-cts``, 4 threads) on main-full1's placed database, which the new build reproduces, since the partition's views came out identical to main-full1's: the chain took 6 buffers (7 before); three SRAMs took a delay buffer (leads 33.5, 30.8 and 29.9 ps to 8.8, 6.1 and 5.2 ps), and ``u_output_sram0`` none (26.2 ps; one buffer would have given about 1.5 ps); hold repair inserted 2,574 buffers (2,441 before); setup +65.1 ps after the step (+62.3 ps before). The build's own tree step gave the same figures.
- First ECO step up to its repair, on main-full1's routed database and extraction, in a scratch session: the copy of ``delaybuf_1_clk`` beside the ``g_receive[2]`` gate brought that gate's clock 21.6 ps earlier (316.3 to 294.6 ps on the estimate), and the copy of ``clkbuf_3_0__f_clk_regs`` brought ``u_merge.up_credit[0]``'s clock 32.3 ps earlier; no clock pin was left over 55 ps. ``repair_design`` then ran.
- The SRAM step on the same database: each of the four SRAMs (which had no delay buffer from the tree step there) took two buffers and moved from 232.7 to 238.8 ps to 252.4 to 254.4 ps at FF, against 250.1 ps for the earliest register. A single buffer moved them only 1.5 to 6 ps at FF, because it sharpens the edge at the SRAM buffer's input, which takes back most of its delay.
- The receiver search and the uncertainty on main-full1's final database: 624 clock pins; the missed endpoint read -1.21 ps, -9.21 ps with the uncertainty, and -1.21 ps again after it was taken off.

Run main-full2
--------------

``make signoff`` as one command in a clean clone of main with an empty build folder, at the Makefile's pinned thread counts, from 04:17 to 09:38 (19,264 s, 5 h 21 min; EXIT 2). It started at commit af7daf3. The clone was moved to commit 83d892d before the top's synthesis began, to db11838 before the top's tree step, and to f28fabd while the top's route stage ran, before its ECO stages; those commits change only ``flow/top/post_tree.tcl``, ``route_repair.tcl``, ``eco.tcl``, ``eco_hold.tcl`` and ``clock_balance.tcl``, which no stage reads before the one that each was in place for. The partition and its views took about 72 minutes; the views came out byte for byte equal to main-full1's. Commit 659b4f5 after it changes only the run table.

Stage by stage, against main-full1:

=====================================  ==========================  ==========================
step                                   main-full1                  main-full2
=====================================  ==========================  ==========================
tree step: port chain, hold buffers    7 buffers, 2,441            6 buffers, 2,574
global route: gap, chain change        -66.6 ps, -2 buffers        -54.3 ps, -2 buffers
global route: setup, hold (SS)         +51.6 ps, +8.9 ps           +57.7 ps, +10.0 ps
global route overflow                  201 edges                   246 edges
ECO 1 on the route's extraction        mean register 440.5 ps      mean register 415.3 ps
ECO 1 clock pins over 55 ps            2 (buffers)                 3 (driver copies)
ECO 1 SRAM step                        (none)                      no SRAM earlier than 224.2 ps at FF, no buffer
ECO 1 after its route                  setup -90.5, hold -43.0 ps  setup +60.4, hold +2.6 ps
ECO 1 after: slew misses               83                          33
ECO 2: receivers, hold buffers         (none), 8                   624 clock pins, 18
ECO 2 after its route                  setup +49.6, hold -1.2 ps   setup +59.2, hold +4.0 ps
ECO 2 after: slew, capacitance         54, 0                       87, 8
threshold swaps: cells, pins left      71, 47                      72, 57
=====================================  ==========================  ==========================

Sign-off and own checks (excerpts in ``runs/excerpts/main-full2-*``):

- ``dpa_partition``: SIGNOFF PASS, 27 checks; setup +129.4 ps, hold +9.2 ps at FF, 43.4 mW (as in main-full1).
- ``dpa_top``: SIGNOFF FAIL in the run, on two groups. Slack fails only because the pending hold row no longer matches a miss ("nothing fails under the pending row: remove the row"): hold passes at every corner, +25.0 ps at SS, +14.2 ps at TT and +4.0 ps at FF, and setup +55.8 ps at SS. Electrical fails on slew (57 pins at SS, 31 at TT, 24 at FF, worst 677 ps at ``u_merge.g_receive[3].receive_word[41]$_DFF_P_/SI``) and on capacitance (8 hold buffers at every corner, worst ``hold9584/Y`` 36.2 fF against 23.04 fF). 26 groups pass: 217.8 mW, IR drop 2.09%, clock slew 38.5 ps, DRC, LVS and gatesim 24 of 24 among them.
- After the pending rows were updated (hold, link registers and skew removed; capacitance added), ``signoff run signoff/dpa_top.toml --only lock,slack,electrical`` on the same build: slack passes (36 of 36), electrical is open on its two rows (SIGNOFF PARTIAL, as a partial run is).
- Flat timing passes in both modes at SS and FF: setup +59.2 ps at SS; hold +18.8 ps at SS and +4.0 ps at FF. The tightest link is into ``u_part2`` at FF (+19.1 ps); out of the partitions +18.8 ps at SS (``u_part1``) and +34.4 ps at FF.
- Clock record: insertion 446.7 ps at SS and 320.6 ps at FF; **skew 68.2 ps at SS and 90.1 ps at FF, both passing** (117.0 and 80.8 ps in main-full1). At SS the top's registers span 394.6 to 438.0 ps (mean 418.9 ps) against the partitions' 387.3 to 446.7 ps; at FF the top's SRAMs (230.5 ps) and registers (231.2 ps) are the earliest pins, and ``u_part2``'s registers the latest (320.6 ps). The partitions' clock pins read 135.4, 135.6, 145.2 and 144.2 ps at SS in context: ``u_part2`` and ``u_part3`` about 9 ps behind the two others (within 2.3 ps of each other in main-full1), which the FF skew carries.
- Own checks pass: four-state reset check, targets (top hold buffers 5.46% of cell area, SLVT 8.6%, channels 11.79 um), clock gate spread (farthest register 67.2 um), the scan-input proofs of both levels, scan shift of all 69 chains (0 mismatches in 51,583 bits and 1,469,248 flop values), partition clock record.
- ``make handoff`` wrote 27 files, and ``make pictures`` the layout pictures, from this build.

Reading
-------

- The chain change and the driver copies took the top's latest registers from 494.2 ps to 438.0 ps at SS; the top's registers now sit about 7 ps behind the partitions' mean at SS (418.9 against 412.0 ps) and about 32 ps ahead of it at FF (250.1 against 282.6 ps), as the corner scaling predicts.
- The SRAM step at the tree put three SRAMs behind a delay buffer; at FF the SRAMs now come within 0.7 ps of the top's earliest register, so the ECO's SRAM step found nothing to do.
- The extra hold uncertainty on the receivers closed the one link: flat timing reads +18.8 ps at SS and +4.0 ps at FF over the whole design.
- The electrical group got worse: both misses lie in the crowded centre. The 8 capacitance misses are hold buffers on scan links between ``u_merge.g_receive[3]``'s registers, each 8 to 14 um from its load on a net of 25 to 36 fF, and the worst slew pins are the same scan links' inputs. In main-full1 a 42 um link in the same area was routed with 47.8 fF and 6.9 kohm. The cure is routing room in the centre and along the north strip, not another repair round.
- The FF skew margin (9.9 ps) rests partly on the partition pins' 9 ps spread, which the ECO's route of the trunk arms gave; it was 2.3 ps in main-full1.
