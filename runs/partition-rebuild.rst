Partition rebuilt for the top's gate-level simulation (runs partition-rb1, partition-rb2, partition-final4, partition-eco1, partition-final5)
==========================================================================================================================================

Why
---

At the top, the partitions run as their RTL in sign-off's gate-level simulation, and their action-queue and credit assertions fired in the first cycle of every two-state run (gatesim 0 of 24, runs top-signoff4 and top-signoff5): a partition's reset is a registered copy from the top, which starts at a random value. The checks now wait for the first reset (commit 5db74b4, ``rtl/dpa_action.sv`` and ``rtl/dpa_link_rx.sv``). The change alters the partition's synthesized netlist, so the partition was rebuilt from synthesis, and the top after it.

IR drop (partition-rb1, partition-rb2)
--------------------------------------

The first rebuild (partition-rb1, a separate work area) passed every check but IR drop::

  FAIL  ir  drop/VDD 0.555 % (at most 0.5) at clkbuf_3_4__f_clk_regs
            drop/VSS 0.547 %

The landed partition had 0.467% there. The hotspot sits in a cluster of the register tree's BUFx24 buffers, over 20 within 6 um, mostly lane 4's gated-clock leaves. The M5 straps, the only vertical layer between the M2 rails and the M6 straps, went from a 5.4 um to a 2.7 um pitch (commit 1eacdb4). The second rebuild (partition-rb2) routed without a router violation and passed IR drop alone (``signoff run --only ir``): 0.253% VDD, 0.214% VSS.

Whole sign-off and the ECO (partition-final4, partition-eco1, partition-final5)
-------------------------------------------------------------------------------

The stages of partition-rb2 were reused unchanged in the main work area (their digests name no folder). Its whole sign-off run (partition-final4, ``--record``) failed on one pin::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst scan_output_buffer_10/A 0.3213 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst scan_output_buffer_10/A 0.3213 ns (at most 0.32)

The pin is the port buffer of scan chain 10, at the end of a 112 um wire from the chain's last flop, an SDFHx1 in LVT; the flow's own final report read the same 321.29 ps. A threshold swap keeps the footprint and pins, so the routed wires stand: swapped to SLVT in a trial session on sign-off's parasitics, the flop brought the pin to 285.3 ps at SS, and the worst hold path from the flop kept 73.6 ps at FF.

The partition's flow now has an ECO stage between routing and the final stage (commit 13ba6a3): ``flow/partition/eco_extract.tcl`` extracts the routed database in a session of its own and writes the parasitics, and ``flow/partition/eco.tcl`` reads them into a fresh session, swaps the driver of each pin over the slew limit to the next faster flavour (R to L, L to SL; two rounds), and writes the database only if no pin stays over the limit and neither setup nor hold went below zero. Run partition-eco1::

  ECO before: setup 98.04 ps, hold 1.40 ps
  ECO round 1: 1 pins over the slew limit
  ECO round 1: gen_lane[2].u_lane/u_dispatch/g_descriptor[0].stored[13]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL for scan_output_buffer_10/A at 321.29
  ECO round 2: 0 pins over the slew limit
  ECO after: setup 135.09 ps, hold 1.40 ps

On a bad input, a slew limit of 150 ps set over the same database and parasitics, the ECO found 22,339 pins over the limit and stopped without writing a database when it reached a driver already in SLVT (``OAI21x1_ASAP7_75t_SL ... has no faster flavour``, exit status 2).

The final stage and the views followed, then the whole sign-off run partition-final5 (``--record``): **SIGNOFF PASS**, 27 checks passed, gate-level simulation 24 of 24.

==============================  ==================================  ==================================
figure                          partition-final3 (before)           partition-final5
==============================  ==================================  ==================================
setup WNS (func, SS)            +133.5 ps                           +133.7 ps
hold WNS (FF)                   +1.6 ps                             +0.4 ps (SS +21.1 ps, TT +11.2 ps)
worst slew (SS)                 under 320 ps                        305.8 ps
IR drop                         0.467% VDD                          0.253% VDD, 0.214% VSS
clock skew (sign-off)           106.8 ps                            104.1 ps
clock latency at SS             268 ps                              272.7 ps
port skew, clock slew           28.5 ps, 46 ps                      15.0 ps, 27.5 ps
cell area                       6,913.8 um2                         6,890.8 um2
power (workload)                43.4 mW                             43.4 mW
==============================  ==================================  ==================================

Hold at FF (+0.4 ps, lane 4's ``stored[14]`` to ``default_next[2]``) is below the flow's 10 ps margin and below the 4 to 6 ps by which flat timing may read worse than the block alone; flat timing at the top decides it.
