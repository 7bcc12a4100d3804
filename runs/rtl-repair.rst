RTL repairs after the freeze: one-cycle reset, aligned streams, slot flags
==========================================================================

Four defects of the top's RTL were found by tests at the ports of ``dpa_top`` against the interface. The first three have bench runs that fail on the RTL of commit 0bd8354 and pass on commit bdc89b9 (design review S17 to S19), and the fourth, a further case of the slot flags, one that fails on bdc89b9 and passes on c0de6eb (S21). The partition's RTL is unchanged, so its build and views are not affected.

One-cycle reset
---------------

With ``rst_n`` low at one edge only (r = 1), the top's units were reset at edge 2 by stage 2 and the partitions at edge 3 by their own stage 3. The top ran again from cycle 2 and took the partitions' pin registers at edge 3, which still held pre-reset values: a ``dn_credit`` pulse took a segment credit counter from 3 to 0, a ``dn_config_credit`` pulse the configuration credits from 2 to 3, and a stale ``up_valid`` word was offered as a beat of the new epoch. The host ports were closed by stage 1 and opened by stage 3, which with r = 1 are never low together, so ``in_ready`` and ``out_valid`` could be high in cycle 2.

The top's units are now reset by a register that holds stage 2 and stage 3 together (``reset_top_n``), and the same term opens the host ports. The top and the partitions leave reset at the same edge for every reset length.

Aligned streams
---------------

With all 48 slots started together and full beats sent as soon as ``in_slot_free`` allowed, every slot settled at one beat every 140 cycles. A dealer held a single read request, tied at its pick to one input SRAM, and picked again only after it was issued. It made at most one read every two cycles and idled whenever its SRAM served a write or another dealer, even with the other SRAM free. The 48 writes then came as one burst every 140 cycles, and the pattern kept itself.

Each dealer now keeps one request register per input SRAM, each filled by round robin among the ready halves stored in that SRAM. A source held in either register is not picked again, which keeps a slot's halves in order. The two SRAMs' arbiters take turns at going first, and the second leaves out the dealer that the first granted, so a dealer still has one read in flight. In the repaired run the aligned streams give 23.9965 bytes a cycle over the steady window, which the bench prints as 24.00, with the slowest slot at 0.4994. A copy of the bench that printed every beat taken (kept outside the repository) showed each slot's beat periods alternating round 128 cycles in steady state (for example 131 and 125) and averaging 128, so the shortfall lies in the slope over the window rather than in a starving lane.

Slot flags
----------

``in_slot_free`` cleared only the sending stream's bit for a data beat still in the port, head or tail register. The slot's other host streams were marked busy at the staging write, and an assign beat counted only when applied at the head. Up to two beats wait behind a beat that cannot proceed, so a beat for a shared slot could sit in the input for tens of cycles with the other streams of that slot showing free.

A data beat in any of the three registers now clears the bit of every stream assigned to its slot, and an assign beat there the bit of the stream it names. Host rule 4 counts any data beat for the stream's slot and an assign of the stream.

A data beat in the port register took its slot from the assignment table, corrected for an assign applied at the head in the same cycle but not for an assign of its own stream still in the tail register ahead of it. Behind a beat waiting at the head, an assign of stream 13 onto slot 0.0.0 and then stream 13's only beat were taken. The beat lowered the bits of its stream's old slot (0.3.1), and ``in_slot_free[11]``, whose stream is on slot 0.0.0, stayed high until the assign reached the head. The beat itself was routed right, because its entry is corrected again in the tail register. Since commit c0de6eb the port beat takes the entry that an assign of its own stream in the tail register will write, ahead of the table and the head.

Bench runs
----------

Sign-off runs of lock, design and bench at the top (``make bench``). The failing lines are those of the same cases on the RTL of 0bd8354.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - RTL of 0bd8354
     - RTL of bdc89b9
   * - ``reset_mid``
     - ``in_ready is 1 in reset`` and ``out_valid is 1 in reset`` after the first one-cycle reset; a stale chunk (``slot 41: extra chunk``) and an unmatched word in the latency check after a later one
     - passes, 13 resets, 4,009 words judged, 10 discarded by reset
   * - ``workload``
     - aligned part 21.94 bytes a cycle, ``engine consumed 21.94 bytes a cycle in the steady window, expected 24.00``, every slot at 0.457
     - passes, aligned part 24.00 (23.9965), CSV part 23.9998
   * - ``two_programs``
     - ``in_slot_free[11] high in 28 cycles``, the same for bit 12, then ``paced beat of stream 48 waited 123 cycles for in_ready``
     - passes
   * - all twelve
     - 9 of 12 pass
     - 12 of 12 pass at both levels, 8.6 s of simulation at the top

The last part of ``two_programs`` was added with commit c0de6eb. On the RTL of bdc89b9 it fails with ``in_slot_free[11] high in 27 cycles from 7172 to 7198, while its slot cannot take a beat``, and every other run passes. On c0de6eb every run passes at both levels (``make bench``, 15 of 15 items each), with the workload still at 24 bytes a cycle and ``two_programs`` at 7,662 cycles.

The reset case was also generated with r = 2, where it passes on the old RTL, so the run depends on the one-cycle reset. It stops at the bench's limit of 20 errors on the old RTL, near the sixth reset, so the hang that a stale credit pulse can cause is not reached there.

Layout, run main-full7
----------------------

Run main-full7 is ``make signoff`` from an empty build folder in a clean clone, started at 00:18 at commit bdc89b9 on a replacement machine, on which the partition's detailed route took 58 minutes at 12 threads (2 h 05 min in main-full3). Only bench files changed while it ran (the clone moved to 01dc26a at 02:08), until its first top placement failed the clock gate spread check. That placement, at TOP_CORES 4 like the integration check's, left one register of ``u_ingress.u_tail_gate`` at 70.3 um and one of ``u_merge.u_output_gate`` at 70.6 um from their gates, where 70 um is the limit. The hook that draws each gate's registers in kept 5 um in hand for the detailed placer, and the repaired top's centre is more crowded. Commit 993f9ff keeps 10 um, and the run was stopped at 02:28 in the top's global route and started again from the top's placement at that commit.

- Partition and views: unchanged RTL and flow, done at 01:46. ``dpa_partition`` gives SIGNOFF PASS with main-full6's figures (setup +129.4 ps at SS, hold +9.2 ps at FF, 43.4 mW, IR drop 0.24%).
- Top synthesis: 29,177 cells, against 24,535 in the top's last recorded sign-off. The per-SRAM request registers and both arbitration orders of the dealers, and the ingress comparing every stream's assignment with the entries of the port, tail and head registers, account for the growth.
- Placement (993f9ff): farthest register 65.2 um from its clock gate (``scripts/check_gate_spread.tcl``), setup +143.3 ps at SS with an ideal clock. The integration check at 993f9ff placed the top with the farthest register at 65.1 um.
- Tree step: setup +38.1 ps at SS, hold +10.4 ps at SS and +7.7 ps at FF, 2,311 hold buffers. The worst setup paths run from ``out_ready`` and ``in_valid`` to the port clock gates' enables, as in main-full6.
- Global route (03:00 to 04:05, ``route_repair.tcl`` 53 minutes, of which ``repair_design`` 34): 400 overflowing edges (M6 171, M7 210, 19 below M6; 246 in main-full3 and main-full5), concentrated in three horizontal bands (y 34.8, 53.0 and 107.7 um) between x 150 and 350 um, where the down-links cross ``u_part1``. The register tree stood 63.7 ps ahead of the partitions' registers and lost two buffers of the port's delay chain.
- Timing at global route: **setup -45.3 ps at SS** on one endpoint, hold +13.3 ps at SS and +6.8 ps at FF, 2,708 hold buffers (4.44% of the top's cell area), 194 pins over the slew limit on the router's estimate. The failing path runs from ``u_merge.g_receive[3].receive_word[117]`` to ``u_merge.out_data[501]``. The register's QN drives 39.8 fF at a 525 ps slew, and the inverter behind it takes 540 ps. The net was left long after the last incremental global route of the stage, which follows ``repair_timing``, and the first ECO step repairs slew on the routed extraction before any setup figure counts.

::

  Startpoint: u_merge.g_receive[3].receive_word[117]$_DFF_P_
  Endpoint: u_merge.out_data[501]$_DFF_P_
       2   39.8  524.7  200.3  626.4 ^ u_merge.g_receive[3].receive_word[117]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       2   24.5  398.0  539.9 1166.4 v _37732_/Y (INVx1_ASAP7_75t_R)
                              -45.3   slack (VIOLATED)

On the router's estimate the partitions' clock pins read 143.8 to 168.8 ps at SS (``u_part2`` latest), a spread of 25.0 ps that the ECO steps' trunk guides of commit 1cd2b58 have not yet acted on. Excerpt: ``runs/excerpts/main-full7-top-grt-ss.txt``. Picture of the top at global route (``make pictures`` on this build, no fill yet): ``runs/excerpts/main-full7-top-grt.png``.

Detailed routing started at 04:05 at 12 threads. It left 28,761 violations after its first pass, 11,538 after the third (mostly end-of-line keep-outs, shorts and spacing on M2 to M4), 1,249 after the sixth and 118 after the seventeenth, at 05:38, whereas an ECO route of the top before the repairs went from 28,133 to 47 within three passes and to none in eleven (record "Closure of both levels"). The session ended in the eighteenth pass. (These counts are the router's "Completing 100%" lines; the counts it reports after each pass, DRT-0199, are higher, 35,518 after the first.)

The run was resumed in the next session with ``make signoff`` in the same clone and build folder, moved to 286612e (documents only). The views were written again from the same partition database, the partition's sign-off ran again beside the top and gave SIGNOFF PASS at 06:37 (27 checks; setup +129.4 ps, hold +9.2 ps, 43.4 mW with the activity of the current workload run; its figures are in ``runs/signoff.csv``), and the top's detailed route started again from its global-route database at 06:17:

- Detailed route: no violation left, after 43 passes in 2 h 01 min at 12 threads (06:17 to 08:18). The passes repeated the first attempt's counts exactly (DRT-0199: 35,518, 12,282, 11,923, 3,526 after the first four, 156 after the sixteenth); one M3 spacing violation then stood from the twenty-ninth pass to the forty-second, and the forty-third cleared it. The twelfth to eighteenth passes took 4 to 8 minutes each for 118 to 346 violations.
- Timing of the routed top, on the first ECO step's extraction (``flow/top/routed_timing.tcl``, excerpt ``runs/excerpts/main-full7-top-route.txt``): **setup -80.4 ps** at SS on the same endpoint as at global route, where the register's QN now drives 42.6 fF at a 560 ps slew; **hold -4.6 ps at SS** (TNS -41.9 ps) from ``u_part2``'s ``up_data[45]`` to its receive register, whose clock arrives at 497.9 ps; hold +3.3 ps and setup +304.2 ps at FF; 332 pins over the slew limit at SS and 95 at FF, no capacitance miss.
- The first ECO step started at 08:19. On the extraction it found three clock pins of ``u_merge.g_receive[1]`` to ``[3]``'s gates over the 55 ps clock slew (71.5 to 118.5 ps), 623 slew and 17 capacitance misses with the 20% margins and 119 hold endpoints. It made 1,862 cells new, resized or moved (23 hold buffers), changed 2,587 nets, and routes the whole top again. It was stopped at 10:44 in that route, after 22 passes with 34 violations left (46,831 after the first), when main took the clock gate clones below and the cores went to run main-full8. Main-full7's build folder stays at the route stage.

Crowding of the centre, read at placement and global route
-----------------------------------------------------------

``scripts/density_map.tcl`` prints the utilization of the placement rows in 10 x 10 um bins over the centre. Excerpt: ``runs/excerpts/main-full7-top-density.txt``. On main-full7's databases:

- At placement, the interior of the channel between the two SRAM stacks reads 45 to 65%, but the bins along the stacks' pin edges read up to 106% (west) and 91% (east), the strip between ``u_part1`` and the input SRAMs 53 to 98%, and the rows just north of the stacks 87 to 111%. The bottom 20 um of the channel reads 0 to 47%, and the north-east corner 6 to 42%.
- At global route, after the clock tree, 2,708 hold buffers and the 1,917 buffers of the stage's slew repair, the edge bins read 84 to 107% (west) and 59 to 91% (east), the strip 89 to 99%, the rows north of the stacks 98 to 115%, and the column 10 to 20 um west of the output SRAMs (x 380 to 390 um, y 30 to 60 um) 83 to 96%.
- The first detailed route's late violations (about 150 from the fifteenth pass on, each pass then taking about 8 minutes) lie in that column, at x 380 to 400 um and y 30 to 80 um, and over the strip north of the input SRAMs.

Each staging SRAM has 523 pins on M4 along its pin edge, so each edge of the channel carries about 1,046 pins over 95 um, and the registers and buffers on those nets gather beside them. In the placed database the 24 x 30 um box at x 375 to 399 um, y 35 to 65 um holds 951 flops and 1,972 other cells, 71% of its area. Most of the flops on the channel's east edge belong to ``u_merge.u_output_gate`` (226) and ``u_merge.u_skid_gate`` (133), whose gates stand there. On its west edge they belong to the ingress head and tail gates and to ``u_distributor.g_dealer[1].u_high_gate``.

Three placement trials, each a clone of 286612e whose build folder took main-full7's views, synthesis and floorplan inputs, ran ``make top-place`` at 4 threads beside the route. They are judged at placement only, with the rows in ``runs/runs.csv``:

- top-p6, ``PLACE_DENSITY`` 0.55: global placement diverged (overflow 0.93 after 2,100 iterations) with the staging SRAMs in place and with them moved, and was stopped.
- top-p7, the stacks 6 um (west) and 3 um (east) from the inner partitions instead of 8 um, so the channel is 54.5 um wide instead of 47.5 um: setup +166.0 ps. The strips empty, and the channel's edge bins read up to 106% (west) and 97% (east).
- top-p8, as top-p7 with ``PLACE_DENSITY`` 0.60: setup +116.3 ps, edge bins up to 105% and 97%.
- top-p9, as top-p7 with one site of padding in detailed placement: setup +157.2 ps, edge bins up to 94% and 86%, and the rows north of the stacks 87 to 94%.

None of them leaves room beside the pin edges for the buffers that the tree and global route add, so none went on to routing.

The post-placement hook (``flow/top/centre_registers.tcl``) is what fills the edges. Trial top-p10 left it out (otherwise 286612e): its channel edge bins read 62 to 80% at placement, against 77 to 106% with it, and the interior of the channel reads the same. Comparing the two global placements register by register (they are identical before the hook), the hook draws 936 registers, and most of them end in a few bins: 167 of ``u_merge.u_output_gate``'s at x 390 to 400 um, y 50 to 60 um, and 124 of ``u_ingress.u_tail_gate``'s at x 350 to 360 um, y 50 to 60 um. Each gate stands at the median of its registers, moved 3 um clear of an SRAM when the median falls inside one, so the biggest groups' gates stand at the SRAM edges (``u_output_gate`` at x 395.3 um, y 50.9 um). The registers that lie beyond the reach of 60 um, or behind an SRAM, are drawn along straight lines towards the gate and stop where the lines meet the reach or leave the SRAM's shadow, which is the SRAM's pin edge. Three changes to the draw, tried on the flow's own global placement in a scratch session (choosing the gate's side of an SRAM by the registers behind it, moving the gate 10 um clear, spreading each drawn register part of the way on towards its gate), left the densest edge bins at 104 and 105% after detailed placement, as with the hook unchanged in the same session (104%).

Trial top-p11 (aec247f with the section "Clock gate clones" added to the hook, at 4 threads for placement to global route and 12 for the detailed route) clones the gate instead. Main's hook has the same file since the commit after f37fc1f (design review S20). A gate whose registers do not all fit within the reach of one point, or stand on both sides of an SRAM, has its registers split in halves along their longer extent, down to groups of 32, until each group fits, and each further group gets a copy of the gate on the same clock, enable and test enable. Nine gates were split into 48 copies, in all 193 gates, and 377 registers were still drawn (936 before):

- Placement: the channel's edge bins read 58 to 81% and its interior as before; the strip beside the input SRAMs 77 to 98% and the rows north of the stacks 87 to 106%, as before. Farthest register 52.8 um from its gate (65.2 um in main-full7), ``scripts/check_gate_spread.tcl`` passes. Setup +142.0 ps at SS with an ideal clock.
- Tree step: setup +29.0 ps at SS (+38.1 in main-full7), hold +10.1 ps at SS and +4.6 ps at FF (+10.4 and +7.7), 2,205 hold buffers (2,311).
- Global route (``route_repair.tcl`` 44 minutes, of which ``repair_design`` 32): **setup +40.0 ps** at SS (-45.3 in main-full7), hold +10.2 ps at SS and +8.4 ps at FF (+13.3 and +6.8), 306 overflowing edges (400), of which 5 below M6 (19). The stage's slew repair found 865 slew and 116 capacitance misses and added 1,609 buffers (1,081, 68 and 1,917), and 42 hold buffers. On the router's estimate 219 pins are over the slew limit at SS (195).
- Density at global route: the channel's edge bins read 69 to 95% (west) and 54 to 83% (east), against 84 to 107% and 59 to 91%, and the column 10 to 20 um west of the output SRAMs, where main-full7's late routing violations lay, 65 to 81% (65 to 96%). The strip beside the input SRAMs (89 to 99%) and the rows north of the stacks (105 to 113%) are as full as before, and the strip beside the output SRAMs fills to 82 to 92%.
- Detailed route (09:48 to 10:33 at 12 threads, beside main-full7's first ECO step): no violation left after 12 passes in 45 minutes (router 2,680 s). The passes left 23,470, 5,638, 4,812, 603 and 187 violations (35,518, 12,282, 11,923, 3,526 and 1,879 in main-full7).

Run main-full8
--------------

Run main-full8 is trial top-p11's build folder carried on as a build of commit 5ff9cb5, whose post-placement hook is the trial's file byte for byte, so the stages' digests still match. Its partition, views and floorplan inputs are main-full7's (unchanged RTL and flow), its top synthesis and every later stage its own. Placement, tree, global route and detailed route are in the section above.

- Timing of the routed top on the first ECO step's extraction (``flow/top/routed_timing.tcl``, excerpt ``runs/excerpts/main-full8-top-route.txt``): setup +25.7 ps at SS and +256.9 ps at FF, hold +13.8 ps at SS and +4.0 ps at FF, 326 pins over the slew limit at SS and 118 at FF, no capacitance miss. The worst setup path runs from ``out_ready`` to the enable of ``u_merge.u_output_gate``'s eighth copy; the ECO step's own summary, with both corners in one session, reads setup +22.9 ps.
- The first ECO step started at 10:33 at 12 threads. On the extraction it found three clock pins over the 55 ps clock slew (75.7 to 169.1 ps, two of them ``u_merge.up_credit`` registers on the free-running tree) and planned to move the clocks of 73 of the 193 gates, each where the plan brings the gate's group at least 5 ps nearer the mean register arrival (418.4 ps at SS; the farthest group 58.4 ps from it). It made 1,948 cells new, resized or moved, changed 2,857 nets and routed the whole top again, without violations after 20 passes (29,541 after the first), done at 11:47.
- The step's closing extraction reads **setup -376.3 ps** (TNS -1,364.8 ps) and **hold -27.0 ps**, both corners in one session, with 76 slew and 2 capacitance misses and 8 clock pins over 55 ps, up to 107.3 ps, all on ``delaynet_9_clk``. The clock balance had moved 73 gates and added 88 delay buffers, and it hung 23 gates on ``delaynet_9_clk`` and 22 on ``delaynet_20_clk``.

The failing paths were read afterwards, on the step's database and closing extraction at SS (``flow/top/routed_timing.tcl``). The worst setup path runs from ``u_merge.g_receive[2].receive_word[118]`` to ``u_merge.out_data[374]`` through ``hold9258``, a hold buffer that the step added, which drives 47.9 fF at a 1,145 ps slew. Its launching clock arrives at 509.4 ps and its capturing clock at 383.3 ps, so the capturing register sees its clock 126 ps before the launching one. The gate groups were then read on both extractions (the reads of ``flow/top/trials/gate_groups.tcl``, excerpt ``runs/excerpts/main-full8-eco-gate-groups.txt``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - at SS
     - route stage
     - after the first ECO step
   * - mean register arrival
     - 418.4 ps
     - 427.9 ps
   * - farthest gate group from the mean
     - 58.4 ps
     - 59.1 ps
   * - moved groups against their plans
     - (planned within 14.6 ps)
     - -14.2 to +52.5 ps off, mean +11.9 ps
   * - worst gate clock pin slew
     - 75.7 ps
     - 110.0 ps (``delaynet_9_clk``)

The two copies of ``u_merge.g_receive[2]`` and ``[3]``'s gates that were moved onto ``delaynet_3_clk``, planned at -6.5 and -9.1 ps, ended at +43.1 and +43.4 ps, because their clock pins came no earlier (370.2 ps before, 367.6 ps after) although the plan counted 82.7 ps saved. The entry gates of ``u_assign`` moved onto ``delaynet_9_clk`` ended up to 48.4 ps over their plans, and three gate copies on that net took clock edges of 107 to 110 ps. A plan takes each move alone, on the net delays read before any move and with no wire for the moved pin. The same plan made on the route stage's database with every net estimated from placement (``flow/top/trials/balance_estimate.tcl``) moves 70 gates and brings the farthest group from 53.3 to 22.9 ps there, so the estimate does not foresee what the routed wires of the moved pins do.

The route stage's tree already held setup and hold with the groups as routed, and the balance gained nothing on the routed top. Since commit 5d0e0e1 the first ECO step no longer moves clock gates, and only the staging SRAMs' balance stays. The gate balance is kept outside the build as ``flow/top/trials/clock_gate_balance.tcl`` (it last ran at commit 67e0d55, in this step). The first ECO step of main-full8 was run again as a build of 5d0e0e1 (below).

First ECO step again, without gate moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main-full8's first ECO step was run again as a build of commit 5d0e0e1, on the same route (13:03 to 13:59 at 12 threads). The step found the same three clock pins over 55 ps and gave each a copy of its driver, placed at the far pin and fed from the driver's own input. It changed 2,343 nets, routed the whole top again without violations, and its closing extraction reads **setup -116.4 ps** and **hold -188.8 ps**, with 46 slew misses and one clock pin at 56.0 ps (excerpt ``runs/excerpts/main-full8-eco-5d0e0e1.txt``).

Both worst paths come from one net. The copy for ``u_merge.g_receive[3]``'s gate hangs on ``delaynet_3_clk``, which also feeds seven leaf buffers of the register tree. The net came out of the step's detailed route at 380 um of M6 and M7, against 140 um before the step, and its leaf buffers' inputs read 520 to 527 ps of slew (83 to 115 ps before). The registers behind them are clocked up to 672 ps at SS, so a path from ``u_part2`` into ``u_merge.g_receive[2]`` misses hold by 188.8 ps and one from ``u_merge.out_data[297]`` to its output misses setup. The copies' other feed net, ``clknet_2_2_0_clk_regs``, went from 28 to 213 um.

The ECO holds every clock net to M6 and M7 in its global route, where the changed links over the partitions are held too. On this route stage's database, a global route of the step's changed nets (trial, script not kept) gives ``delaynet_3_clk`` 152 um on M6 and M7, and 154 um with 84 um of it on M2 to M5 once the net is typed as a signal, so the detour arose in the detailed route. Since commit 9b00817 the ECO types changed clock nets below the trunk as signals for its global route, so that their guides reach the lower metals. This is not yet shown to remove the detour; the first ECO step of run main-full9 is the first to run with it.

Run main-full9
--------------

Run main-full9 is the layout of the four repairs together, a build of commit c0de6eb from the top's synthesis on. Its partition build and views are main-full8's, copied in, since the partition's RTL and flow are unchanged and their digests match. Each stage ran at its pinned thread count, beside the stages of main-full8 named above.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - stage (at SS unless named)
     - main-full8 (5ff9cb5)
     - main-full9 (c0de6eb)
     - note
   * - synthesis
     - 29,177 cells
     - 28,798 cells
     - 
   * - placement
     - setup +142.0 ps, 48 copies (193 gates), 377 registers drawn
     - setup +212.1 ps, 46 copies (191 gates), 400 registers drawn
     - ideal clock
   * - tree
     - setup +29.0 ps, hold +10.1 ps (SS) and +4.6 ps (FF), 2,205 hold buffers
     - setup +41.8 ps, hold +11.6 ps (SS) and +8.1 ps (FF), 2,157 hold buffers
     - 
   * - global route
     - setup +40.0 ps, hold +10.2 ps (SS) and +8.4 ps (FF), 306 overflowing edges
     - setup +37.5 ps, hold +10.5 ps (SS) and +3.8 ps (FF), 431 overflowing edges (423 on M6 and M7)
     - main-full9: 53 min, ``repair_design`` 31 min

The detailed route started at 14:19 at 12 threads. Its passes left 24,753, 6,854, 6,093, 1,258, 639, 412 and 322 violations (main-full8: 23,470, 5,638, 4,812, 603 and 187), then fell slowly to 71 after 17 passes and to 1 after about 33, a spacing violation on M3. The router went on repeating its last passes over that one violation. One pass between the 49th and the 57th ran for about 100 minutes, 54 of them before it reached 90%, and a later pass had again stood at 80% for 45 minutes when the run was stopped at 18:27, so the route did not end and its stage was not saved. The ECO steps route the whole top again in any case, but they read the route stage's database, which is written only when the router ends.

Route again with a pass limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since commit 2370887 the router stops after 40 passes (``DETAILED_ROUTE_END_ITERATION``), in the route stage and in each ECO step. The route stage ran again at that commit, from 19:14 to 20:19 at 12 threads (1 h 05 min 42 s, peak 22.5 GB). It repeated the stopped route's passes exactly (24,753, 6,854, 6,093, 1,258 and so on) and ended with the one violation: an M3 spacing of 1 nm between ``clknet_leaf_14_clk_regs`` and the M3 pad of a VSS via stack from M2 to M5, at x 320.03 um, y 105.28 um. From the 15th pass on, the last violations all lay within x 318 to 321 um and y 105 to 110 um, beside that supply stripe pair, in the crowded rows north of the input SRAMs (``scripts/density_map.tcl`` on the global route's database: 99% and 68% in the 10 um bins at x 310 and 320 um, y 100 um, and 98 to 110% in the row of bins below them). The first ECO step takes off every signal net's wires and routes them again, so the route stage's wires give it only its parasitics. Since commit 7bc8c7e an ECO step writes the violations left after its 40 passes to its report and goes on, and sign-off's design rule check judges them.

Routing again only the nets round the leftover violations was tried first (trial route-cleanup1, ``flow/top/trials/route_cleanup.tcl``), on main-full8's routed database with two of main-full9's markers. 432 nets lost their wires; the router's first pass rose to 18 GB, as for the whole top, had 780 violations a fifth of the way through, and stopped after 11 minutes on a pin without access point (DRT-1231), ``u_distributor.g_dealer[3].second_data[87]``'s scan enable. The ECO therefore does not do it.

The first ECO step of 9b00817 was also run on main-full8's route stage, at 4 threads beside main-full9's first, stopped route so as to leave it memory, to see whether changed clock nets routed on every layer keep ``delaynet_3_clk`` short. Its first detailed route pass left 30,190 violations (28,612 in the step at 5d0e0e1). A memory guard stopped it at 17:26, when the integration check started beside the two routes and less than 5 GB was left, so the trial gives no answer.

First ECO step of main-full9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` resumed in main-full9's build folder at commit 7bc8c7e at 20:35. The views were written again with the same content, the partition's sign-off ran beside the top (below), and the top went on from the first ECO step.

- The step's summary of the routed top, both corners in one session, reads setup +23.7 ps and hold -2.7 ps, with 240 slew and 3 capacitance misses and 7 clock pins over 55 ps (58.4 to 202.9 ps: two ``u_merge.up_credit`` registers at 202.9 and 193.2 ps, ``u_distributor.g_dealer[0].u_high_gate.u_icg`` at 198.3 ps, and the clone ``u_merge.g_receive[3].u_receive_gate.u_icg_clone2`` at 80.2 ps).
- The step gave each of them a copy of its driver, placed at the far pin and fed from the driver's own input, made 1,324 cells new, resized or moved, changed 1,913 nets, held 239 changed links on M6 and M7 and routed 12 changed clock nets on every layer (commit 9b00817). Its detailed route took 33 passes and ended without violations (30,703 after the first), 1 h 17 min of routing at 12 threads; the step wrote its database at 22:07.
- Its closing summary, both corners in one session, reads setup +16.4 ps and **hold -90.7 ps**, with 55 slew misses, 1 capacitance miss and no clock pin over 55 ps. ``flow/top/routed_timing.tcl`` on the step's database and extraction, one corner a session, reads setup +18.0 ps and hold -75.6 ps (TNS -4,324.2 ps) at SS, setup +140.1 ps and **hold -104.2 ps** (TNS -35,437.9 ps) at FF.

The hold misses come from one net again. The copy for the clone of ``u_merge.g_receive[3]``'s gate, at x 437 um, is fed from ``delaynet_18_clk``, which also feeds nine leaf buffers and a delay buffer between x 380 and 435 um and ``clkbuf_leaf_23_clk``, the driver of that gate's original. The route stage had laid the net as 210 um, 100 um of it on M6 and 107 um on M7. Typed as a signal for the step's global route, it came out of the detailed route at 246 um with 129 um on M5, 35 um on M4, 20 um on M2 and M3 and only 62 um on M6 and M7. At FF the clock takes 188.5 ps from ``delaybuf_18_clk``'s output through that net and ``clkbuf_leaf_23_clk`` (a buffer with 5.7 fF of load), so ``u_merge.g_receive[3]``'s registers are clocked at 416.5 ps, against 206.5 ps for the ``u_merge.out_data`` register of the worst path. The worst path ends at ``out_data[468]``, whose budget follows the tree from ``u_merge.g_receive[3].receive_word[36]``'s clock pin, and the hold repair's list is led by paths into ``g_receive[3]``. In main-full8, with the net held to M6 and M7, the copy for a gate of ``g_receive[3]`` hung on ``delaynet_3_clk`` and that net detoured to 380 um there instead. Either way, a copy fed from a net of the register tree lengthens that net and moves every leaf on it.

Second and third ECO steps, sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Second step (22:07 to 23:19): 158 slew and 2 capacitance misses repaired with 305 repeaters, and 498 endpoints with hold misses with 30 hold buffers and 28 resized cells, on the first step's extraction; 864 cells new, resized or moved, 1,541 nets changed, the whole top routed again without violations after 33 passes. Its summary, both corners in one session, reads setup -50.9 ps and hold +0.2 ps, with 109 slew and 3 capacitance misses.
- Third step: faster flavours for the pins over the slew limit; summary setup +6.5 ps and hold +0.2 ps. The final stage was done at 23:23.
- ``dpa_partition``, beside the first step: **SIGNOFF PASS** (27 checks), setup +129.4 ps at SS, hold +9.2 ps at FF, 43.4 mW.
- ``dpa_top``, 23:23 to 23:48 at 8 threads: **SIGNOFF FAIL** on two groups.

  - clocks: port skew 153.8 ps at SS against 58.8 ps, 65 of 1,168 port registers over, the latest ``u_merge.out_data[441]`` at 569.6 ps against a mean of 415.8 ps. Its gate copy hangs on ``clkbuf_leaf_22_clk``, also on ``delaynet_18_clk``, and the clock takes 173.7 ps at SS from ``delaybuf_18_clk``'s output to that buffer's (excerpt ``runs/excerpts/main-full9-eco-delaynet18.txt``).
  - electrical: 76 pins over the slew limit at SS (63 at TT, 60 at FF), worst 783.9 ps at ``wire2185/A``, and 3 over the capacitance limit, worst ``hold9205/Y`` at 32.8 fF against 23.04 fF. Seven of the slew pins are loads of ``delaynet_18_clk``. 28 are repeaters near x 435 um at the ends of 150 um links from x 588 um over ``u_part2``, driven there by the second step's hold buffers and repeaters on paths into ``u_merge.g_receive[3]``; 14 are repeaters near x 161 um on links over ``u_part1`` from x 320 um, as in main-full6; the rest lie in the centre between x 387 and 438 um, most at or behind the second step's hold buffers, whose three capacitance misses are among them.
  - The lock group reads "not applicable" at both levels in this build folder's checkout, which has no lock beside it, so the limits were not compared by these two runs.
  - Every other group passes: slack in every mode and corner (setup +6.2 ps at SS, hold +12.2 ps at SS, +17.1 ps at TT, +0.2 ps at FF), DRC, LVS, gatesim 24 of 24, bench 15 of 15, mutants, power 219 mW, IR drop 2.09%.

- Flat timing passes in both modes at SS and FF: setup +1.3 ps at SS, hold +9.5 ps at SS and +0.2 ps at FF.
- Clock record: insertion 574.2 ps at SS and 395.8 ps at FF (limit 595 ps) passes; skew 212.9 ps at SS and 180.4 ps at FF **fails** (limit 100 ps), the latest register ``u_merge.g_receive[3].receive_word[120]`` at 620.0 ps at SS.
- The project's other checks pass: xcheck, targets (top hold buffers 4.70% of cell area, SLVT 11.6%, channels 11.79 um), gate spread (191 gates, farthest register 43.1 um), the scan-input proofs of both levels, and scan shift of the partition and of the whole top (69 chains, 0 mismatches).

``make signoff`` ended at about 00:00 with "failed: dpa_top clock-record". Every failing figure of the top traces to ``delaynet_18_clk``: the first step's clock slew copy lengthened a net of the register tree, and the step's route, with the net typed as a signal since commit 9b00817, laid it on M5 and M4. Sign-off's excerpts are ``runs/excerpts/main-full9-*``; ``make handoff`` was not run, so the hand-off clock excerpt was not cut, and the flat timing excerpts were cut with the script's grep by hand.

Not run in this record
----------------------

``make handoff`` did not run on main-full9. No layout of the four repairs has yet passed the top's sign-off or the clock record. The next first ECO step needs a clock slew repair that leaves the register tree's nets as the route stage laid them, or keeps them on M6 and M7 without the detour of main-full8; neither has been tried. Main-full8 is superseded by main-full9.
