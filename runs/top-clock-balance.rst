Top clock gates on the extraction
=================================

The clock record of the closing run of commit 6d28c0e (top-flat7) puts the top's own registers at 406.3 to 526.9 ps at SS, a spread of 120.6 ps, while the partition's post-tree change is expected to bring each partition to about 58 ps. Over both levels the limit is 100 ps, so the top's local tree sets what is left of the skew. This record reads that tree and covers a step of the top's ECO that balances its clock gate groups on the routed parasitics.

Where the spread comes from
---------------------------

The arrivals below are the slow-corner clock latencies of the top's 6,062 registers, midway between early and late as the port budgets take them, grouped by the clock gate that each register stands behind. They were read in a scratch session (not committed) with the top's database and parasitics, the partition's slow view and the top's functional SDC, through the same latency procedure that the port budgets use. On the tree step's database with the placement estimate the registers span 451.0 to 500.1 ps (49.1 ps). On the final database with sign-off's SS extraction they span 406.3 to 526.9 ps. The route stage's database with the flow's own extraction (the first ECO step's database, 5_4_eco.odb, with 5_eco_after.spef) reads 402.5 to 527.0 ps, so the flow's extraction shows the same spread as sign-off's.

The routed tree is faster than the estimate nearly everywhere (the mean moves from 479.5 to 444.3 ps), but not behind five gates. Taking each group's offset from the mean register, routed against estimated:

=============================================  =========  ================
gate                                           registers  routed less est.
=============================================  =========  ================
``u_ingress.u_tail_gate``                      527        +59.9 ps
``u_merge.g_receive[2].u_receive_gate``        128        +30.6 ps
``u_distributor.g_dealer[0].u_low_gate``       128        +21.4 ps
``u_merge.g_receive[1].u_receive_gate``        128        +19.6 ps
``u_distributor.g_dealer[0].u_high_gate``      133        +12.6 ps
every other gate and the free-running tree     4,018      -16 to +2 ps
=============================================  =========  ================

- ``u_ingress.u_tail_gate`` (ICGx1) drives only the root buffer of its tree, a BUFx24 14 um away. The estimate gives that net 4.6 fF, 72.6 ps of slew and 53.2 ps of gate delay; routed, it has 9.0 fF of wire in 96 nodes, and the gate reads 175 ps of slew and 98.3 ps of delay. Its tree below is also slower than estimated (64.1, 56.2 and 52.9 ps a level, against 45.2, 42.0 and 41.2 ps). Its registers land at 508.9 to 526.9 ps, the latest of the design.
- Behind ``g_receive[2]``, ``g_receive[1]`` and ``g_dealer[0]`` the gates themselves are fast (2.7 to 3.2 fF, 40 to 44 ps); the leaf buffers that feed them come late.
- Early at the other end are ``g_dealer[1]``'s two gates (406.3 to 419.2 ps) and 12 ``g_entry`` gates (414 to 418 ps), 25 to 33 ps before the mean.

Setup has room for the moves that this calls for. On the same database the worst setup slack into the tail registers is +739.6 ps and out of them +599.9 ps, into ``g_dealer[1]``'s registers +347.9 ps and into ``g_receive[1]``'s +828.9 ps; the tail gate's enable has +258.4 ps.

The step
--------

``flow/top/clock_balance.tcl`` runs in the first ECO step on the route stage's extraction, before any repair, so that the hold repair which follows sees the new arrivals and the step's whole-top detailed route follows the same global routes. It takes the mean over the top's registers as the target and plans each gate's group:

- a late gate whose output edge is slower than 100 ps gets its tree's root buffer beside it, and is then counted at the median delay of the gates with a fast edge;
- a late gate takes its clock from a net further up the tree, one whose cells stand within 15 um of the gate;
- an early gate, or a late gate taken up past the mean, takes one or more delay buffers (the delay chain's BUFx4 cell, 24.2 ps each at SS) beside it.

Plans are tried from the fewest cells, at most three in all; a plan with more cells must gain 5 ps on the last, and a group within 12 ps of the mean is left alone.

Trials
------

Each trial ran in a work area of its own on a copy of the closing build's route stage database (``5_3_fillcell.odb``) and the first ECO step's extraction of it, beside the release build, niced.

- top-balance1: the step planned 28 gates and applied them after the incremental global route had opened, and ``repair_design`` then stopped on EST-0104, as the old hold round had. The ECO now estimates parasitics again after the moves and reads the extraction over that estimate.
- top-balance2 (8 threads, the whole first ECO step): 28 gates moved, 28 delay buffers. The tail gate was taken to ``clknet_0_clk``, the register tree's root net, 72.7 ps earlier by the extraction. The router routed clean, but the root buffer's load went from 24.6 to 79.1 fF, the net's other loads read 260 ps of delay at the next level, and the whole tree came 112 ps later (registers 420.4 to 694.8 ps); hold read -243.8 ps and setup +14.2 ps after the step. A net far up the tree spans the centre, so the gate's new branch is a long wire on the root net. Steps up the tree are now taken only to nets with a cell within 15 um of the gate, and the tail gate's slow edge is met by moving its root buffer instead.
- top-balance3 (placement estimate only, no routing): the revised step planned 27 gates. With the estimate before and after the moves, the tail group moved 32.7 ps earlier (the extraction plans 56.3 ps, since the estimate never saw the detour that moving the root buffer takes away), the groups with delay buffers 23 to 25 ps later, and the mean register 2.7 ps later; no other group moved more than 4 ps.
- top-balance4 (8 threads, niced, the whole first ECO step with routing): 27 gates moved and 27 delay buffers added; the tail gate's root buffer was moved beside the gate (56.3 ps saved by the plan). The router routed clean. After the step setup read +40.8 ps and hold -20.6 ps (before the second step's hold repair), with 55 pins over the slew limit (61 in the release build's first step). On that step's database and extraction the top's registers span 401.1 to 480.6 ps at SS, 79.5 ps, against 402.5 to 527.0 ps (124.5 ps) on the same database without the step; the tail gate's group reads 434.3 to 449.0 ps, and the latest group is now ``g_receive[1]`` (477.6 to 480.6 ps). The step is therefore kept, and it was first built through the whole flow in run top-post1 (run record "Clock trunk arms").
