Top scan, tree rework and global route (runs top-cts2 to top-cts4, top-grt2 to top-grt8)
========================================================================================

The top was rebuilt from synthesis on the views of the routed partition (each Liberty written in a session of its own). Its own 6,062 flops are now stitched into nine chains before the tree (longest 674), and the global-route failure of top-grt1 was traced and fixed.

Tree
----

Run top-cts2 (stitched chains, 20 ps hold margin) ended with SS setup at -101.2 ps and slews up to 1.9 ns. The stitched scan links were bare wires, some from the west edge's scan ports to the centre::

  scan_output_buffer_67/A               320.0 1908.6 -1588.6 (VIOLATED)
  Startpoint: scan_in[65] (input port clocked by clk)
  Endpoint: u_merge.out_data[472]$_DFF_P_
                              -101.2   slack (VIOLATED)

The post-tree script now runs repair_design before timing repair (147 buffers in 71 nets). In top-cts3 setup came to +65.2 ps, but hold repair at the 20 ps margin put 5,523 hold buffers on the scan links, 10.52% of the top's cell area (limit under 10%). Top-cts4 repairs hold with 10 ps to spare, as the partition does.

==============================  ============  ============  ============
figure                          top-cts2      top-cts3      top-cts4
==============================  ============  ============  ============
setup WNS, SS                   -101.2 ps     +65.2 ps      +65.2 ps
hold WNS, FF                    +19.3 ps      +18.3 ps      +9.6 ps
hold buffers                    5,526         5,523         2,334
hold-buffer share of cell area  not measured  10.52%        4.74%
==============================  ============  ============  ============

In top-cts4 the partition clock pins arrive at 196.2 to 198.4 ps (SS) and the register tree starts behind three buffers, with a mean of 476.0 ps against 477.3 ps for the partitions' registers (pin plus 280 ps). The staging SRAMs are clocked 42 to 46 ps ahead of the registers.

Global route
------------

Top-grt1 had stopped with GRT-0116 and 1,028 overflowing edges. The same database was routed again in scratch sessions, each with ``-allow_congestion`` and 30 overflow iterations, to find the cause.

==========================================  ===========================================
variant                                     overflowing edges at the end
==========================================  ===========================================
as top-grt1 (every clock net on M6 and M7)  1,668 (M2 255, M4 1, M6 944, M7 468)
clock nets on M2 to M7                      49 (M5 1, M6 2, M7 46)
clock nets on M2 to M7, no NDR              46 (M5 3, M6 1, M7 42)
==========================================  ===========================================

``set_routing_layers -clock M6-M7`` held all 1,107 clock nets there, the local tree's leaves included, and those took the M6 and M7 tracks over the inner partitions that the outer links need. The 46 to 49 edges left are all vertical, one net over a capacity of 0, in the gcell rows under the M8 straps over the partitions (y = 95.2, 100.3, 106.0, 111.2, 116.9 and 122.0 um). M7 there holds only the supply straps, which was read from the database. We did not find why the router counts no track there.

The route hook now holds only the four trunk nets on M6 and M7 and routes every other clock net as a signal, and global routing is allowed to finish with the remaining edges, which the detailed router takes on real tracks. Top-grt2 ran so and did not end: whenever the overflow loop finished with an edge over capacity, the router dropped the rule of one clock net crossing it (GRT-0273, ``Disabled NDR (to reduce congestion) for net: clk_trunk_east``) and ran all its iterations again, with a rule on 309 of the tree's nets. It was stopped after 43 minutes in its third loop. The rules are now taken off before global routing, and the trunk gets its double width and spacing back afterwards, for the detailed router (top-grt3).

Top-grt3 took the rules off and routed with 15 overflow iterations in 6 minutes, ending with 60 edges of capacity 0 in the same rows (227 layer edges in the tool's count: M6 66, M7 161). The flow's own repair after it then stopped: repair_design put 648 repeaters on the links (RSZ-0038), and legalisation, which moves a cell at most 500 sites (27 um) in this step, could not place 17 of those over the inner partitions::

  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  [INFO DPL-0034] Detailed placement failed on the following 17 instances:
  [ERROR DPL-0036] Detailed placement failed.

The flow's repair in this step is now skipped, and the post-route hook runs the same repair_design and repair_timing with the placement stage's limits (100 um across, 70 um up or down), routing the moved nets again. In top-grt4 the flow's own incremental call around its power recovery, which passes no ``-allow_congestion``, stopped on the same 60 edges (GRT-0116). The route hook now adds ``-allow_congestion`` to every global_route call of the step (top-grt5).

Four more runs were needed before the step ended cleanly, each stopped by the flow's own calls around the repair:

==========  ==================================================================================================
run         what stopped it, and the change that followed
==========  ==================================================================================================
top-grt5    the antenna repair (``repair_antennas``) clears the router's permission to leave congestion, and ``estimate_parasitics -global_routing`` then stopped (EST-0005); the hook allows congestion in ``repair_antennas`` too
top-grt6    repair_design ran inside an incremental routing session and routed each change again; it had done 2,000 of 33,483 nets after 10 minutes and was stopped; the incremental session now starts after repair_design, as in the flow
top-grt7    the hook read ``DETAIL_PLACEMENT_ARGS``, which the flow clears before this step; the limits are now written in the hook
==========  ==================================================================================================

Top-grt8 ended with the 60 edges of capacity 0 (227 layer edges), 648 repeaters and 161 resized cells from repair_design, 526 hold buffers, no legalisation failure, and the trunk rule back on its four nets.

================================  ==============  ===================
figure, global-route parasitics   SS              FF
================================  ==============  ===================
setup WNS / TNS                   +32.5 ps / 0    +187.8 ps / 0
hold WNS / TNS                    +0.4 ps / 0     -8.9 ps / -142.1 ps
================================  ==============  ===================

The hook's repair, with both corners loaded, read +2.3 ps of hold. Read one corner a session, as sign-off reads it, hold at FF misses by up to 8.9 ps on the top's up-link receive registers behind ``u_part2`` and ``u_part3`` (``u_part2/up_data[60]`` to ``u_merge.g_receive[2].receive_word[60]``, clock 93.6 ps at the partition pin and 338.5 ps at the register). Hold buffers are 293.5 um2 of 5,208.4 um2 of cell area (5.64%), SLVT 9.0% of cells.

The route guides put the trunk's nets on M2 to M5 (``clk_tap_west``: 15 guides on M2, 8 on M3, 4 on M4, 2 on M5), not on M6 and M7: the clock layer range did not take effect on them once the other clock nets were marked as signals. This is a deviation from the plan and stays open.

The hold misses were traced in a scratch session on the written database: with the trunk's rule in place, ``u_part2/clk`` arrives at 93.6 ps at FF and the path misses by 8.9 ps, with one corner loaded or two; with the rule taken off, the pin arrives at 122.9 ps and the same path has +20.4 ps. The repair in the hook had run with the rules off and put the trunk's rule back only at its end. The hook now puts the rule back before the repair. Top-grt8's database went on to detailed routing as it was (run top-route1), and the fix takes effect from the next global route.
