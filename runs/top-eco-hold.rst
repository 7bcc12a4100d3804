Top ECO on the routed parasitics: hold, links into the partitions and slew
==========================================================================

The top's ECO repaired hold on estimates and then routed the whole top again. In the closing build of commit 11bb9ed its extraction read hold at -9.1 ps at FF, the hold round that followed in the same session stopped on EST-0104, and sign-off missed hold by 2.8 ps at SS and 9.1 ps at FF (run top-signoff7). This record covers the second ECO step that replaces that round, the links into the partitions that flat timing still failed, and the third step for slew.

Second step in a session of its own
-----------------------------------

The new step (``flow/top/eco_hold.tcl``) loads the first step's database, estimates parasitics from placement for the nets that it will change and reads the first step's extraction for all other nets. It then runs ``repair_design`` and ``repair_timing -hold`` and routes the result. The trials ran on a copy of the first step's database in a work area of their own:

- top-ecohold0 read the SPEF right after loading and stopped on EST-0104 just as the old round had. The resizer refuses to start while nets are marked for a parasitics update. Removing the fill cells and opening the incremental global route had marked them, and both came after the estimate. With both moved ahead of the estimate, the repair starts.
- top-ecohold1 repaired design and hold (229 repeaters in 134 nets, 21 hold buffers) and asked the detailed router to route only the changed nets around the wires of the rest. The first pass stopped at 40%::

     [ERROR DRT-1231] Pin u_assign.g_entry\[59\].entry_code\[3\]$_DFF_P_/SE does not have access point

- top-ecohold2 repaired hold only (49 hold buffers, 98 changed nets) and stopped on the same pin.
- top-ecohold5 changed nothing at all and asked the detailed router to route the unchanged database. It stopped on the same pin at the same point of the first pass, so the incremental route fails on this database whatever the ECO changes. A first attempt at two threads was stopped for memory (about 16 GB beside the build's own router) before it reached the pin.

The step therefore routes every signal net again, as the first step does.

First closing run
-----------------

``make signoff`` at commit 5a52334, on the build folder of the last build, reran the first ECO step (its script had changed). The step gave the same database to the byte (138,688,233 bytes, hold -9.1 ps and 37 slew misses), so it repeats at its fixed thread count. The second step then read::

   worst slack max 68.6
   worst slack min -9.1
   ECO repair before: 37 slew, 0 capacitance violations
   [INFO RSZ-0038] Inserted 229 buffers in 134 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   ECO eco_hold: detailed route without violations
   worst slack max 66.3
   worst slack min 7.5
   ECO hold: 34 slew, 0 capacitance violations

The top's sign-off (run top-signoff8) passed hold at every corner: +13.4 ps at SS, +16.3 ps at TT and +7.5 ps at FF. It failed only because the pending row for hold no longer matched a miss. Setup read +52.2 ps and 34 slew pins stayed over (worst 495 ps). Flat timing (run top-flat6) passed both modes at SS (hold +14.6 ps) and missed hold at FF by 2.4 ps at 13 endpoints. Seven of them are links from the top into ``u_part1``. The other six lie inside the partitions: lane 4's ``default_next[2]`` in ``u_part0``, ``u_part1`` and ``u_part3``, and in ``u_part1`` lane 4's ``default_next[1]`` and table SRAM ``addr_in[7]`` and lane 1's ``default_base[5]``. These are the block-to-flat difference that the partition's 8 ps hold margin was meant to cover, and its sign-off reads only +3.3 ps at FF.

Links into the partitions
-------------------------

By the figures of the top's own path report the worst of those links had +21.0 ps, and flat timing read -2.4 ps::

   top:  u_part1/clk 136.4   clock uncertainty 8.0   library hold time 108.7   arrival 274.1
   flat: u_part1/dn_data_q[15]/CLK 323.1   uncertainty 8.0   hold 5.5   arrival 334.1

The partition's view gives the input a hold time of 108.7 ps, taken from its own clock and data delays with no derate, while flat timing derates the 186.7 ps of clock tree inside the block late and the 60 ps of input buffers early. Those two derates come to about 12 ps of the 23.4 ps gap. The rest was not traced. The second step now gives the partitions' clock pins 24 ps more hold uncertainty while it repairs hold, and takes it off before it writes the constraints. A check in a scratch session showed that the pin's uncertainty reaches the view's hold checks: at 22 ps in total the link read +7.0 ps instead of +21.0 ps.

The real fix lies in the partition's views, which should carry their derated checks. Changing the views rebuilds the top from synthesis, so we left that for a later build.

Slew
----

The 34 pins left are ends of links that the router took far from the straight line, in the centre of the top and along the partitions' north edge::

   net8809   wire8809 to wire8810, pins 54 um apart      277 um routed (124 um of M5)
   net8175   wire8175 to wire8176, pins 52 um apart      235 um routed (98 um of M7)
   net9495   wire9495 to wire9496, over u_part1, 152 um  269 um routed (97 um of M4)
   net9697   hold9698 to its flop, pins 6 um apart        93 um routed

The second step's repair spaces repeaters for the routed wire, but its own route detours again, so 37 misses became 34 (worst 688 ps to 495 ps). A third step (``flow/top/eco_swap.tcl``) now gives each remaining pin's driver the next faster threshold flavour, which keeps the wires as routed. The detours come from congestion in the centre and over the partitions, and the fix for those lies in the floorplan and the global route.

Second closing run
------------------

``make signoff`` at commit 6d28c0e, on the same build folder, took 54 minutes. The partition's ECO ran again, because its slew procedures moved to a file that the top's third step shares, and wrote the same database to the byte. The top reran from its second ECO step. With the extra uncertainty the repair found 107 hold endpoints instead of 49, the links into ``u_part1`` among them, and the step's extraction read hold at +7.2 ps and 31 slew misses. The third step swapped 35 drivers to a faster flavour and left 21 pins over the limit. Seven of those are driven by cells that are already SLVT.

==============================  =======================  =======================  =======================
figure                          top-signoff7, top-flat5  top-signoff8, top-flat6  top-signoff9, top-flat7
==============================  =======================  =======================  =======================
top setup at sign-off (SS)      +51.5 ps                 +52.2 ps                 +53.8 ps
top hold at sign-off            -2.8 SS, -9.1 FF         +13.4 SS, +7.5 FF        +13.0 SS, +7.2 FF
slew pins over at SS            37, worst 688 ps         34, worst 495 ps         21, worst 486 ps
flat hold at SS                 -5.6 ps                  +14.6 ps                 +13.3 ps
flat hold at FF                 -9.1 ps, 15 endpoints    -2.4 ps, 13 endpoints    -2.0 ps, 7 endpoints
flat hold into u_part1 (FF)     -2.4 ps                  -2.4 ps                  +5.9 ps
flat skew (SS, FF)              159.9, 113.5 ps          154.8, 113.7 ps          156.8, 114.4 ps
flat insertion (SS)             527.0 ps                 525.6 ps                 526.9 ps
top cell area                   5,671.6 um2              5,725.7 um2              5,731.3 um2
top hold buffers                5.65%                    5.67%                    5.76%
==============================  =======================  =======================  =======================

The top's sign-off gives SIGNOFF OPEN with 28 groups passing, and only the slew row of ``signoff/pending`` stays open. Flat timing passes setup and hold at SS in both modes, and at FF every path into and out of each partition passes. The seven FF misses left lie inside the partitions, at -0.21 to -2.05 ps::

   -2.05  u_part1/gen_lane[4].u_lane/u_dispatch/default_next[2]
   -1.04  u_part1/gen_lane[4].u_lane/u_dispatch/u_table/u_ram/addr_in[7]
   -0.91  u_part0/gen_lane[4].u_lane/u_dispatch/default_next[2]
   -0.78  u_part3/gen_lane[4].u_lane/u_dispatch/default_next[2]
   -0.64  u_part1/gen_lane[4].u_lane/u_dispatch/default_next[1]
   -0.41  u_part1/gen_lane[1].u_lane/u_dispatch/default_base[5]
   -0.21  u_part1/gen_lane[1].u_lane/u_dispatch/u_table/u_ram/wd_in[36]

The partition's ECO raised these paths to 8.17 ps on the flow's extraction, but its sign-off reads +3.26 ps at FF, and flat timing takes up to 5.3 ps more. The margin therefore has to be judged on the sign-off's own extraction, or raised by the 4.9 ps between the two. The partition's ECO now takes 13 ps, committed after this run and not yet built.

What went unchecked: the links into the partitions now rest on 24 ps of extra uncertainty derived from one path. Every such path passes in flat timing here, but we did not trace the 11 ps of the gap that the derates do not explain. The log of the third step labels its slew figures ns where they are ps.
