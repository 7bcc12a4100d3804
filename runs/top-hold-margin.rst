Top hold margin out of the partitions, a reroute of the nets over a limit, and runs main-full3 to main-full6
============================================================================================================

Run main-full2 left the top's electrical group open on 57 slew and 8 capacitance pins at SS. The 8 capacitance misses were HB4 hold buffers inserted by the second ECO step on scan links between ``u_merge.g_receive[3]``'s registers, and the worst slew pins were those links' scan inputs (``receive_word[41]``, ``[18]``, ``[48]``, ``[75]``, ``[109]``, ``[29]`` ``/SI``). That step inserted 18 hold buffers in main-full2 against 8 in main-full1, and the one change to it between the two runs was the 8 ps of hold uncertainty on the 624 top clock pins that partition outputs reach (record "Top clock across corners and hold out of the partitions"). This record reads the cause, gives the change, a trial that was dropped, and the build that was started on this machine.

Cause
-----

Hold uncertainty set on a clock pin applies to every path that ends at that pin's register, not only to the paths from a partition output. The receiving registers of ``u_merge.g_receive[*]`` are also stitched into scan chains, register to register, and those scan links sit close to the repair margin.

Trial (``flow/top/trials/hold_margin.tcl``), on the tree stage's database ``4_cts.odb`` of run main-full3 (below), with placement estimates and both corners loaded, in a work area of its own at three threads; no repair is run, only the endpoints under the 10 ps repair margin are counted:

=========================================================================  ==========  ===========
scheme                                                                     endpoints   scan inputs
=========================================================================  ==========  ===========
no extra uncertainty                                                       4           2
partitions' clock pins at 29 ps (as in the step, links into a partition)   98          2
and 16 ps on the 624 receiving clock pins (main-full2's step)              305         209
and, in place of that, the partitions' arcs at an early derate of 0.91     112         2
derate put back to 0.95 and the partitions' uncertainty taken off          4           2
=========================================================================  ==========  ===========

The 207 endpoints that the uncertainty adds are scan inputs of ``u_merge.g_receive[0]`` to ``[3]`` and of ``u_distributor.g_dealer[*].slot_credits``, among them ``receive_word[18]``, ``[29]``, ``[48]`` and ``[109]`` of ``g_receive[3]``, which are on main-full2's slew list. The 14 endpoints that the derate adds are all data inputs of ``u_merge.g_receive[1]``, reached from partition outputs. The step's own search lowered the derate from 0.95 in steps of 0.01 and stopped at 0.91, where every one of the 684 endpoints that a partition output reaches had lost at least 8.7 ps of hold slack.

A first version selected the partitions as ``u_part*``, which also matched four tie cells (``u_part0_10`` and so on, ``TIELOx1``); the trial's written constraints showed the derate on them. The step now selects the partitions by their master and stops unless it finds four. The counts above are from the corrected version and equal those of the first, since a tie cell has no timing arc.

Change
------

Commit 740c5b6, ``flow/top/eco_hold.tcl``: while the second ECO step repairs hold, paths out of the partitions get their 8 ps by an early cell derate on the four partitions, found by the step itself as above, in place of the uncertainty on the receiving clock pins. The 29 ps at the partitions' clock pins for links into a partition stays. After the repair the partitions take the constraints' 0.95 again, as instance derates, which the step's written constraints list (sign-off reads the project's constraints, not those).

The change has not yet been through a build: run main-full3 below was stopped before its top ECO. How many hold buffers the step inserts with it, and whether the capacitance misses go, is for the next build to show.

Trial dropped: routing only the nets over a limit
-------------------------------------------------

A third-step addition was written that routes again, alone, the nets still over the slew or capacitance limit after the threshold swaps, with their guides replaced by the box round their pins (widened by two global-route cells, every routing layer), keeping the swapped database unless the route is clean and leaves fewer misses. It was tried first on the partition's routed database of run main-full3 (``5_2_route.odb``, three threads), with a slew limit of 150 ps set so that nets would count as misses: 22,109 pins on 775 nets, of which 30 nets were taken. The detailed router assigned tracks for the whole block (181,724 vertical and 136,728 horizontal wires) and needed 6.5 minutes for the first 10% of its first pass, about the pace of a whole-block route, so asking for 30 nets costs a whole route of the block. At the top that would be a whole-top route at the step's four threads, with the non-convergence of run main-full1's changed-nets route (1,007 violations) as a likely end. The trial was stopped there and the addition was not committed.

Run main-full3
--------------

``make signoff`` as one command in a clean clone of main with an empty build folder, at the Makefile's pinned thread counts, started at 11:52 at commit da8c32c on a machine that replaced the one of main-full2 (the build folders did not survive). The clone was moved to commit 740c5b6 at 15:36, during the top's global route; that commit changes only ``flow/top/eco_hold.tcl``, which no stage reads before the second ECO step. The continuous integration check ran beside it from 11:55 to 12:45 (niced).

- The partition and its views took 2 h 48 min (11:52 to 14:40), of which detailed routing 2 h 05 min at 12 threads (12:26 to 14:31): first pass 25.5 minutes, second 35.5 minutes, 0 violations at the end. In main-full2 the partition and its views took about 72 minutes, so this machine routes roughly two to three times slower; the first pass overlapped the integration check.
- ``dpa_partition``: **SIGNOFF PASS** (27 checks), setup +129.4 ps, hold +9.2 ps, 43.4 mW: the figures of main-full2, so the partition repeats on this machine.
- The top started at 14:41. Its tree step wrote ``4_cts.odb`` at 15:11, the database of the trial above. Global routing (15:12 to 16:36, repair and timing included) left 246 overflowing edges (M6 73, M7 173) and read the register tree 54.3 ps ahead of the partitions' registers, so it removed two buffers of the port's delay chain: the same figures as main-full2. Its timing at global route: setup +58.7 ps at SS, hold +28.3 ps at SS and +10.0 ps at FF, 2,721 hold buffers (4.96% of the top's cell area). Detailed routing started at 16:42.

At this pace a whole ``make signoff`` takes longer than a session leaves. The run was therefore stopped by hand at 16:45, three minutes into the top's detailed routing and before its ECO, so that the integration check of the hand-in had the cores to itself.

Excerpts: ``runs/excerpts/main-full3-partition-signoff.txt`` (the partition's verdict), ``main-full3-hold-margin-trial.txt`` (the trial's counts) and ``main-full3-top-grt-ss.txt`` (the top's timing and clock arrivals at global route, SS).

Run main-full4: main-full3's build resumed
------------------------------------------

``make signoff`` as one command in main-full3's clone, moved to commit 68607fc (commits 32692a5 to 68607fc change only records), on main-full3's build folder, which survived on this machine. Every stage reruns when the content of what it reads changes, so the stamps kept the partition and the top up to global route, and the first stage to run was the top's detailed route. This is not a build from an empty folder, and its wall time is not that of one. It started at 18:38.

- The partition's views were written again (18:38 to 18:40), and the top's stamps found them unchanged. The partition's sign-off ran beside the top (18:40 to 19:12, 4 threads): **SIGNOFF PASS**, 27 checks, setup +129.4 ps, hold +9.2 ps, 43.4 mW, as in main-full2 and main-full3.
- The top's detailed route (18:40 to 20:06, 12 threads, 1 h 26 min, of which the router 5,102 s) ended with 0 violations.
- The first ECO step (20:06 to 21:49, 12 threads, 1 h 43 min, most of it the whole-top route) read the route stage at setup +63.5 ps, hold +7.0 ps, 200 slew and 4 capacitance misses on its extraction. Three clock pins over the 55 ps clock slew target, each driven by a copy of its net's driver; ``repair_design`` on the route stage's extraction found 514 slew and 10 capacitance misses and inserted 1,240 buffers on 479 nets; hold repair inserted 53 buffers; 1,353 cells new, resized or moved, 1,925 nets changed, 247 changed links held on M6 and M7; the router ended with 0 violations. Its closing extraction reads setup +60.4 ps and hold +2.6 ps (worst of both corners), 33 slew and 0 capacitance misses, and no clock pin over 55 ps.
- The second ECO step, the first build of commit 740c5b6, started at 21:50. Its search stopped at a derate of 0.91, which takes 8.6 ps or more off the hold slack of the 684 endpoints that partition outputs reach. ``repair_design`` on the first step's extraction found 126 slew and 8 capacitance misses and inserted 205 buffers on 124 nets; hold repair found 162 endpoints under its 10 ps margin and inserted **12 hold buffers**, against 18 in main-full2, and the endpoints named in its log are data inputs of ``u_merge.g_receive[1]``, ``u_merge.out_data`` and ``u_ingress.tail_data``. 361 cells were new, resized or moved and 604 nets changed. The legalizer moved one cell 143.4 um (the log's maximum displacement; average 0.1 um), which was not traced.
- The run ended there: the machine was shut down at about 22:30, while the second step's detailed route was in its first iteration, and its replacement came up without the build folder. The second step's closing extraction, the third step, the final stage, the top's sign-off and the project's checks after it never ran in main-full4, so commit 740c5b6 still has no figure past its hold repair. Run main-full5 builds from an empty folder on the replacement machine.

Partitions' clock pins. ``flow/top/trials/clock_pins.tcl``, one corner a session, on the route stage's database with its extraction and on the first ECO step's:

==================================  ==========  ==========  ==========  ==========  ======
database, corner                    u_part0     u_part1     u_part2     u_part3     spread
==================================  ==========  ==========  ==========  ==========  ======
route stage (5_3_fillcell), SS      169.2       178.4       179.8       170.7       10.6
route stage, FF                     129.7       139.6       140.3       130.5       10.6
first ECO step (5_4_eco), SS        150.7       150.8       163.6       162.4       12.9
first ECO step, FF                  111.1       111.2       122.2       121.0       11.1
==================================  ==========  ==========  ==========  ==========  ======

After the route stage the inner pair trails the outer; after the first ECO step, which replaces the arms' guides by M6 and M7 bands and routes them again, the east pair trails the west by 11 to 13 ps at both corners, the pattern of main-full2's clock record (``u_part2`` and ``u_part3`` about 9 ps behind). The plan allows 15 ps between the four pins. Which part of the arms makes the east pair's delay (the band's length from the tap or its vias) was not read.

DRT-1231 pin. ``flow/top/trials/pin_access.tcl`` on the first ECO step's database: ``u_assign.g_entry[59].entry_code[3]$_DFF_P_`` is an ``SDFHx1_ASAP7_75t_L``, mirrored, at x 378.81, y 115.83 um, north of the staging SRAMs in the centre. Its SE pin is a 1.02 um bar on M2 along the cell's edge with two M1 stubs, on a scan enable net of 53 pins, and 51 cells stand within 1.5 um across and 0.3 um up and down, among them six more registers and the clock gate of the same entry and a BUFx24 of that gate's branch in the row below. None of this run's whole-top routes stopped on it (no DRT-1231 in the log); it stopped only routes of the changed nets, which no step runs. Why the router found no access point there was not traced further.

Run main-full5: from an empty build folder on the next replacement machine
----------------------------------------------------------------------------

``make signoff`` as one command in a clean clone of main at commit 3d4beff with an empty build folder, at the Makefile's pinned thread counts, started at 23:07 on the machine that replaced main-full4's (15 cores, 48 GB). Commit 3d4beff changes nothing that a stage reads since 740c5b6, so this is the first build from empty of the partition derate. The continuous integration check of 3d4beff ran beside it, niced, from 23:08 to 00:10 (EXIT 0).

==========================================  ==============  ===========================================
stage                                       time            result
==========================================  ==============  ===========================================
partition, synthesis to tree step           23:07 to 23:36  
partition global route                      23:36 to 23:53  
partition detailed route (12 threads)       23:53 to 01:32  0 violations
partition ECO, final stage and views        01:32 to 01:45  partition and views 2 h 38 min in all
partition sign-off (4 threads, beside top)  01:45 to 02:11  **SIGNOFF PASS**, 27 checks
top synthesis, floorplan, placement         01:45 to 02:02  
top tree step                               02:02 to 02:13  
top global route, repair and timing         02:14 to 03:52  246 overflowing edges, two chain buffers removed
top detailed route (12 threads)             03:53 to 04:53  stopped by hand in its third pass
==========================================  ==============  ===========================================

- ``dpa_partition`` gives **SIGNOFF PASS** with the figures of main-full2 to main-full4: setup +129.4 ps, hold +9.2 ps, 43.4 mW.
- The top's global route repeats main-full3: 246 overflowing edges (the same total), the register tree 54.3 ps ahead so two buffers of the port's delay chain removed, setup +58.7 ps and hold +28.3 ps at SS, hold +10.0 ps at FF. Of its 1 h 38 min, ``repair_design`` on the global route's parasitics took 3,463 s on one thread (977 slew and 88 capacitance misses, 1,721 buffers on 872 nets), pin access 448 s, global routing 630 s and hold repair 447 s (118 hold buffers).
- The top's detailed route was stopped by hand at 04:53, 60 minutes in, at 80% of its third pass (the second had ended with 4,994 violations, the third stood at 4,579), since the run could not end within the session and the integration check of the hand-in needed the cores. The build folder holds every stage up to the top's global route, so a ``make signoff`` on the same folder resumes at the top's detailed route.

From these stage times and main-full4's (detailed route 1 h 26 min, first ECO step 1 h 43 min, the second about as long), one ``make signoff`` from empty on this machine would need about 4 h 46 min to the top's detailed route and some 5 to 6 hours after it: roughly 10 to 11 hours, twice the five hours that the flow was planned for, and longer than a session. That is an estimate from stage times, not a measured wall time.

Excerpts: ``runs/excerpts/main-full5-partition-signoff.txt`` (the partition's verdict) and ``main-full5-top-grt.txt`` (the top's timing at global route at SS and FF and the stage's repair lines).

Run main-full6: main-full5's build folder resumed
-------------------------------------------------

``make signoff`` as one command in main-full5's clone, pulled to commit e7adfa5 (which changes no file that a stage reads since 3d4beff), on the same machine and build folder, from 06:07 to 11:34 (5 h 27 min). The views rule runs every time; it wrote the partition's views again with the same content, so the top's stages up to global route were kept and the top resumed at its detailed route. This is the first build of commit 740c5b6 (the partitions' early derate in the second ECO step) through sign-off. It is not a build from empty.

==========================================  ==============  ==========================================================
stage                                       time            result
==========================================  ==============  ==========================================================
partition views (written again)             06:07 to 06:10
partition sign-off (4 threads, beside top)  06:10 to 06:46  **SIGNOFF PASS**, 27 checks, the figures of main-full5
top detailed route (12 threads)             06:10 to 07:23  0 violations (router 4,336 s)
first ECO step (12 threads)                 07:23 to 08:53  0 violations; setup +27.7 ps, hold +2.6 ps, 55 slew, 1 cap
second ECO step (12 threads)                08:53 to 10:05  0 violations; setup +66.9 ps, hold +6.1 ps, 26 slew, 0 cap
third ECO step and final stage              10:05 to 10:13  32 drivers swapped, 24 pins left over the slew limit
top sign-off (8 threads) and own checks     10:13 to 11:05  SIGNOFF FAIL on electrical only (below)
flat timing and clock record                11:05 to 11:34  both pass at SS and FF, both modes
==========================================  ==============  ==========================================================

- ``dpa_partition``: **SIGNOFF PASS**, setup +129.4 ps, hold +9.2 ps, 43.4 mW.
- ``dpa_top``: **SIGNOFF FAIL**, 27 groups pass and electrical fails. Slack passes every mode and corner: setup +63.2 ps at SS, hold +23.8 ps at SS, +15.7 ps at TT and +6.1 ps at FF. No pin is over the capacitance limit at any corner (8 in main-full2), so the pending capacitance row matched nothing and the check asked for its removal. 24 pins are over the slew limit at SS and 14 at TT and FF, worst 681 ps at ``wire8358/A`` (57 in main-full2). 217.7 mW, IR drop 2.09%, gatesim 24 of 24, DRC and LVS pass.
- With the capacitance row taken out of ``signoff/pending`` and the slew row rewritten for these pins, ``signoff run signoff/dpa_top.toml --only lock,slack,electrical -j 4`` on the same build (clone of main at 1cd2b58 with that file) reads electrical OPEN and slack PASS, so ``make signoff`` on this build now gives SIGNOFF OPEN at the top.
- The second step's derate inserted 8 hold buffers; the top's hold buffers are 5.27% of its cell area (5.46% in main-full2).
- Flat timing passes in both modes at SS and FF: func setup +74.4 ps at SS, hold +17.9 ps at SS and +6.1 ps at FF.
- Clock record: insertion 441.8 ps at SS and 316.4 ps at FF, skew 66.2 ps at SS and **89.0 ps at FF**, both passing. The partitions' clock pins read 132.6 to 140.6 ps at SS and 102.8 to 109.6 ps at FF in context, the east pair about 7 to 8 ps behind the west.
- Own checks pass: scan shift of all 69 chains (0 mismatches in 51,583 bits and 1,469,248 flop values), the scan-input proofs, the four-state reset check, the targets and the clock gate spread (67.2 um).
- Slew pins (``signoff/pending``): three of the worst four (``wire8358``, ``wire8330``, ``wire8360``) and ``wire7801`` stand in the centre of the top at x 385 to 401 um, 29 to 60 um from their drivers, where the router takes wires far from the straight line; ``wire9083``, ``wire9087``, ``wire9089`` and ``wire9099`` (361 to 536 ps) stand in the channel between ``u_part0`` and ``u_part1`` at the ends of links over ``u_part1`` whose repeaters are 160 to 167 um apart. Read with a short script on the final database (positions of each pin's cell and its driver), not committed.

Wall time. With main-full5's 4 h 46 min up to the top's global route, one ``make signoff`` from empty on this machine comes to about 10 h 13 min (an estimate from two runs' stage times, not one measured run). The top's three whole-top detailed routes took 1 h 13 min, 1 h 30 min and 1 h 12 min here.

Trunk. ``flow/top/trials/clock_pins.tcl``, extended in this run to print the arrival at each trunk buffer's input and output, each trunk net's wire by layer and its vias, and every segment of a trunk net off M6 and M7; one corner a session, on the route stage's database with the first ECO step's opening extraction (``5_eco_before.spef``) and on the first ECO step's database with its closing extraction. Rise arrivals in ps:

=====================================  ======  ======  ======  ======  =======  =======  =======  =======
database, corner                       part0   part1   part2   part3   tap W A  tap E A  tap W Y  tap E Y
=====================================  ======  ======  ======  ======  =======  =======  =======  =======
route stage, SS                        171.1   179.0   173.5   164.1   91.6     88.6     142.7    138.1
route stage, FF                        131.1   139.8   135.1   125.1   72.7     69.9     102.7    99.2
first ECO step, SS                     149.5   149.8   159.5   158.5   87.1     93.8     137.1    146.3
first ECO step, FF                     110.1   110.4   118.7   117.6   68.4     75.0     97.9     105.7
=====================================  ======  ======  ======  ======  =======  =======  =======  =======

The two branch drivers at the port read the same (42.7 ps at their outputs at SS in both databases). After the route stage the inner arms ran 52 and 55 um on M2 and came out 9 to 10 ps slower than the outer arms on M4. After the first ECO step all four arms run 76 to 78 um on M6 with 8 vias each and take 12.1 to 13.2 ps at SS, so the arms are balanced, and the east pair's lateness (9.4 to 10.0 ps at SS) is made before the taps: the east branch reaches its taps 6.7 ps after the west branch at SS, and the tap buffers add 2.5 ps more on its slower edge. The west branch runs on M6 and M7 from the port to its taps (213.9 um of M6, 31 vias). The east branch (212.6 um of M6, 49 vias) leaves M6 three times along the north strip: to M4 at x 436 and 537 um, and at x 583 to 586 um down to 2.5 um of M2, all at y 128.7 to 129.6 um. The global router's guides for each branch are one routing cell high and run along that strip, where the down-links' wires (``dn_data[*]``, ``dn_bytes[*]``) hold M6 tracks at the same heights (read from the first ECO step's database). The branches, unlike the arms, had kept those guides in each ECO step.

Fix (commit 1cd2b58): ``guide_trunk_arms`` in ``flow/top/eco_procs.tcl`` now gives the two branches the arms' guides as well: the driver's pin from M1 up, a band of M6 and M7 13 routing cells high under the north edge from the driver to the farthest tap, and a column from M1 up at each tap. The guides were checked on the first ECO step's database of this run (the arms' guides come out as before); the change has not been through a build.

Global route repair. The 1,681 repeaters that ``repair_design`` put in at the top's global route in main-full5 (this run's database) were traced to the cells that drive their nets on ``5_1_grt.odb``: 1,086 on nets of top registers (``u_merge.out_data`` 396, ``u_distributor.g_dealer`` 276, ``u_merge.g_receive`` 209, ``u_merge.skid_data`` 102, ``u_ingress.tail_data`` 88), 256 behind AOI21 gates and the rest behind buffers and other logic. The same command at placement took 20 s for 842 slew misses; at global route it took 3,463 s for 977. Why each repair there costs so much more was not traced.

Excerpts: ``runs/excerpts/main-full6-*`` (worst setup and hold paths of both levels, the top's slew list, the clock record at SS and FF, flat timing of the functional mode), cut by ``scripts/report_excerpts.sh``; it stopped at the hand-off clock report, because ``make handoff`` was not run on this build, and the two flat timing excerpts were then cut with the script's own commands. The layout pictures in ``doc/images`` come from ``make pictures`` on this build.
