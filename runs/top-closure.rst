Top closure: whole sign-off of top-final1, registers in the centre, trunk rule, ECO trial
=======================================================================================

Whole sign-off of the routed top (run top-signoff2)
---------------------------------------------------

``signoff run signoff/dpa_top.toml -j 4`` on the databases of top-final1 (flow of commit f0fb028, configuration of b0b6ced), every group, about 53 minutes: SIGNOFF FAIL with 22 groups passing. It found four faults that the partial run top-signoff1 had left out.

=============================================  ==========================================================================
group                                          result
=============================================  ==========================================================================
design, bench, coverage, mutants, equiv, rtl   pass (bench 15 of 15 items; mutants with 3 survivors, as before)
crossings, lvs, corners, levels, goals         pass
placement, macros, grid, power, ir, sdc        pass (217.3 mW, drop as in top-signoff1)
structure                                      fail: ``in_keep[0]`` is never read, and no ``[[allow]]`` names it
gatesim                                        fail, 0 of 24: ``dpa_action.sv:266: Assertion failed in dpa_tb.dut.u_u_part3.gen_lane[1].u_lane.u_action`` at 1000 ps, in every test and seed
drc                                            fail: 2 markers of M6.W.3 and 8 of M7.W.3 (``M6 vertical width may not be an even integer multiple of its minimum width``) on the trunk, at (590.67, 125.52) and along the north edge; 147,094 markers in 17 rules that stock blocks break too are not judged
routing, slack, clocks, electrical             fail, as in top-signoff1
record                                         error: ``runs/signoff.csv`` has no row for ``dpa_top``
=============================================  ==========================================================================

Diagnoses and fixes:

- ``in_keep`` is a prefix of 1 to 64 bytes, so bit 0 is set on every data beat, and the ingress finds the last byte by a binary search over bits 1 to 63. The top's sign-off configuration now lists the bit under ``[[allow]]`` with that reason.
- At the top the partitions are simulated as their RTL. The gate-level runs start every register at a random value (or at 1), and the partitions' reset is a registered copy from the top, so in the first cycles a lane's action queue can look full while ``rst_n`` reads 1. The queue check in ``dpa_action.sv`` (and the credit check in ``dpa_link_rx.sv``) then fire before reset has acted. The partition's own gate-level runs use its netlist, which has no assertions, and its RTL runs start from unknown values, so neither saw it. A fix that makes both checks wait for the first reset was written and synthesized: it changes the partition's netlist (the assertions reach synthesis through ``read_slang``; 246,112 against 247,072 lines), so it needs the partition rebuilt from synthesis and the top after it. It is held back until that rebuild, and the top's gate-level simulation stays a listed miss.
- The trunk's double width (64 nm on M6 and M7) is an even multiple of the layers' 32 nm minimum width, which the deck forbids. The rule now takes three times the width (96 nm) at double spacing.

Registers in the centre (runs top-p3 to top-p5)
-----------------------------------------------

In top-final1, 147 of the top's flops (121 behind a cloned clock gate of ``g_dealer[0]``, and three free-running link registers) were placed in the pair channels next to the pins they serve, on leaves of the centre's tree up to 150 um away: ``g_dealer[3].link_valid`` was clocked at 685.3 ps and ``g_dealer[0].link_valid`` at 629.7 ps at SS, all other top registers between 446.8 and 548.5 ps.

- top-p3: soft placement blockages over everything west and east of the centre, made after macro placement (made before it, the macro placer counted them off the cells' area and stopped with MPL-0065). Global placement did not converge: the overflow stayed between 0.36 and 0.40 from iteration 600 to 2,400 while the wire length grew from 4.3e5 to 3.9e6 um. Stopped.
- top-p4: the flops and clock gates outside the centre are moved to its nearer edge after global placement (``flow/top/centre_registers.tcl``, 140 cells). Detailed placement then failed on twelve repeaters of the scan nets to ``u_part3``, placed over that partition more than 100 um from a row (DPL-0034). The limit is now 150 um across.
- top-p5: placement completes; legalisation moved cells 2.1 um on average and 134.9 um at most (repeaters), 3% more wire.

Tree (run top-cts5)
-------------------

With the registers in the centre and leaves of at most 20 sinks within 20 um, the tree builder's register tree came out longer, and the balancing put only 7 delay buffers at the port (45 in top-cts4). After the tree, at SS with the placement estimate: partition clock pins 204.9 to 207.4 ps, top registers 449.6 to 529.1 ps (mean 499.5 ps), staging SRAMs 478.0 to 484.6 ps; setup +42.0 ps at SS and hold +8.0 ps at FF in the one-corner reports, 2,380 hold buffers (4.60% of cell area). Each partition pin now has its own BUFx24 at the tap, in place of one BUFx16f for both arms. Its global route was stopped when top-signoff2's drc found the trunk's width fault, and the tree was built again with the wider rule (top-cts6).

ECO trial on the routed database (run top-eco0)
-----------------------------------------------

``flow/top/eco.tcl`` was tried on top-route1's routed database in a scratch work area. Before repair, with the flow's extraction read for both corners: setup +1.6 ps, hold -27.9 ps, 530 slew and 6 capacitance violations. ``repair_design`` (20% margins) inserted 614 buffers and resized 320 cells, and hold repair 213 buffers, in 16 seconds. The incremental global route took about 7 minutes. The detailed router, given only the nets whose wires had been taken off, routed every net again over the old wires::

  Completing 20% with 671147 violations.
  elapsed time = 00:05:44, memory = 21405.08 (MB).

It was stopped. The ECO now takes the wires off every signal net once the global router has placed the changed ones, so the detailed router routes the whole top again from the guides (about as long as the route stage), and it writes the database unchanged when there is no miss. It writes ``5_4_eco.odb`` as target ``top-eco``, outside the chain to the final stage, until it has run through.

Global route with the register tree rebalanced (runs top-grt9 and top-grt10)
---------------------------------------------------------------------------

top-grt9 (tree of top-cts6): global routing left 219 edges over capacity (as before, under the M8 straps over the partitions), and the hook read the routed trunk::

  Register tree -91.9 ps ahead of the partition registers after global routing; 30.7 ps a buffer
  Removed clkbuf_delay_6 from the register tree's delay chain
  ...
  Register tree -16.2 ps ahead of the partition registers after -3 delay buffers
  repair_design -verbose -cap_margin 20 -slew_margin 20
  [ERROR EST-0104] inconsistent parasitics state

On top-grt8's database the same stop followed any change of the clock port's loads, whether the buffers were deleted or only disconnected and whether the change was routed incrementally or not; a placement estimate before the global-route estimate cleared it, and repair_design then ran. The hook now does that, disconnects the buffers it takes out and deletes them after the repairs (top-grt10).

top-grt10 ran the same database through with the fix. Its figures, from the stage's one-corner reports:

===================================  ==================================================
figure                               top-grt10
===================================  ==================================================
edges over capacity                  219 (M6 62, M7 155, M2 2), left to the detailed router
port delay chain                     7 buffers after the tree, 4 after global routing
setup WNS at SS, hold WNS at FF      +36.8 ps, +6.8 ps (hold at SS +30.3 ps)
partition clock pins (SS)            126.8 to 139.0 ps
top registers (SS)                   380.9 to 511.5 ps, mean 429.3 ps
staging SRAMs (SS)                   398.6 to 404.4 ps
repair at global route               757 slew violations found, 1,209 buffers, 130 cells resized (23 min); 132 hold buffers
hold buffers                         2,512, 4.68% of the cell area
pins over the slew limit (SS)        about 100 after the repair, the worst 675 ps at the input of a link repeater
===================================  ==================================================

The repeaters that repair_design puts on the outer links and the scan nets over the partitions are legalised up to 150 um away, into a channel or an edge, so the wire before them grows again; the pins that stay over the slew limit are mostly such repeaters' inputs and the scan enable of the ingress port registers.

Detailed route, final stage and sign-off (runs top-route2, top-final2, top-signoff3, top-signoff4)
---------------------------------------------------------------------------------------------------

top-grt10's database routed in detail without a violation (``Number of violations = 0`` after the 7th iteration; 36 minutes at 12 threads, 22.5 GB), and the final stage wrote a 126 MB GDS with the four partitions merged. The stacked SRAMs' seam markers are gone.

``signoff run signoff/dpa_top.toml -j 8 --record`` (top-signoff3) gave SIGNOFF FAIL with 25 groups passing, among them slack (setup +36.4 ps at SS, hold +0.5 ps at FF, in both modes and at all three corners), routing, drc, lvs, ir, clocks' port skew and mutants. It failed four:

==========  ======================================================================================
group       result
==========  ======================================================================================
gatesim     0 of 24, the partitions' RTL assertion in the first cycle, as in top-signoff2
crossings   ``60 crossings with no [[crossing]] entry: scan_in[59] (asynchronous) to u_part3.scan_in[14] (clk)``
clocks      clock slew at TT: ``139.38 ps (at most 60), u_merge.g_receive[3].receive_word[68]$_DFF_P_/CLK; 3 of 6062 pins over`` (41 in top-signoff2; the partition pins now pass)
electrical  ``201 pins over; worst wire2008/A 0.6249 ns (at most 0.32)`` at SS (530 in top-signoff2), no capacitance miss
==========  ======================================================================================

The functional mode's setup false path from the scan inputs makes them asynchronous inputs for the crossing search, which then reaches the partitions' scan pins. In that mode the scan inputs are static (the proofs of ``make partition-scan-inputs`` and ``make top-scan-inputs``), and the top's configuration now lists them as a static crossing in the functional mode; ``signoff run --only crossings`` passes with it (run top-crossings, ``listed with a reason, and not verified: static/scan_in``). The three other failures stand in ``signoff/pending``, and the whole run was repeated with this configuration (top-signoff4): SIGNOFF OPEN, 27 groups passing, gatesim, clocks and electrical open, and the record within 2% of top-signoff3 on all 19 figures.

Flat timing and clock record on sign-off's parasitics (run top-flat2)
----------------------------------------------------------------------

``make flat-timing`` and ``make clock-record`` on top-signoff3's and partition-final3's netlists and parasitics:

==========================  ==================  ==================
func mode                   SS                  FF
==========================  ==================  ==================
setup WNS                   +34.3 ps            +279.8 ps
hold WNS                    +30.3 ps            -2.4 ps (2 endpoints)
insertion                   514.0 ps            354.9 ps
skew, both levels           138.3 ps            127.3 ps
==========================  ==================  ==================

The two hold misses are down-links into ``u_part1`` (``g_dealer[1].link_data[116]`` to ``u_part1/dn_data_q[116]``), which the top's own sign-off, timed by the partition's views, passes at +0.5 ps; the shift mode gives the same. At SS the top's registers (378.9 to 514.0 ps, mean 428.1 ps) now sit among the partitions' (375.7 to 497.8 ps, means 422.0 to 437.2 ps), where top-flat1 had the partitions' 65 ps ahead; the partitions' in-context latency is 273.9 to 279.6 ps against the 268.0 ps that their budgets assume. The insertion, 685.3 ps in top-flat1, is now within the limit; the skew is still over it, and the partition alone spreads 106.8 ps.

ECO on the routed top (run top-eco1, stopped)
---------------------------------------------

``flow/top/eco.tcl`` on a copy of top-route2's database, at 6 threads beside the sign-off runs. With the flow's extraction read for both corners: setup +31.1 ps, hold +0.5 ps, 201 slew and 0 capacitance violations. ``repair_design`` at 20% margins found 442 slew and 8 capacitance violations and inserted 392 buffers (98 cells resized); hold repair inserted 51 buffers for 50 endpoints under its 10 ps margin. The detailed router then routed the whole top from the guides: 16,137 violations after its first pass, 2,691 after the second and 2,123 after the third, against 2,127 after the third pass of top-route2, which converged to 0. It was stopped in its fourth pass, 72 minutes after the script started, for time; its result is not in the landed figures, and the ECO stays outside the chain to the final stage.
