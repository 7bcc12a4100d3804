Clock trunk arms
================

In the release build (run release-1.0) the four partitions' clock pins are 15.2 ps apart at SS and 16.2 ps at FF, over the plan's 15 ps, and ``u_part2``'s registers are the latest pins of the design at FF (343.5 ps), which with the top's staging SRAMs at 234.2 ps gives the 109.3 ps skew at FF.

Trace
-----

A scratch session (not committed) read the release build's final database with sign-off's SPEF at SS and at FF, the partition's view of the same corner and the top's functional SDC, and walked from each partition's ``clk`` pin back to the ``clk`` port, with the arrival at each pin through the port budgets' latency procedure. At FF:

===========  ================  ==================  ===========  ===============
arm net      tap output        partition pin       arm wire     routed on
===========  ================  ==================  ===========  ===============
west_0       98.0 ps           133.0 ps (u_part0)  35.0 ps      M4
west_1       98.2 ps           121.8 ps (u_part1)  23.6 ps      M6 and M7
east_0       99.1 ps           138.2 ps (u_part2)  39.1 ps      M4, 38 um of M2
east_1       99.4 ps           127.8 ps (u_part3)  28.4 ps      M4
===========  ================  ==================  ===========  ===============

Everything up to the taps agrees within 1.4 ps, and each tap stands 76 to 80 um from both of its partitions' pins, so the spread is the arms' wire alone. The arms that run west of their tap took the strip above the partitions' north edge on M4 (``clk_tap_east_0`` also 38 um of M2); the arm on M6 and M7 is the fastest.

Cause
-----

The route layers step gives the global router the clock layers M6 to M7 for clock nets. The global router applies the clock range only to a clock net without a register clock pin on it (it treats a net with one as a leaf net, routed in the signal range), and the partition's Liberty view makes ``clk`` a register clock pin. Every arm is therefore routed as a signal in M2 to M7, and the branch nets from the port to the taps, which have no such pin, stay on M6 and M7. The route stage's guides of the release build show the same: ``clk_tap_west_0`` is guided on M4 from 81.5 to 161.3 um.

Fix
---

The top's ECO routes every net of the top again in its first two steps. Before each of those routes, ``guide_trunk_arms`` (``flow/top/eco_procs.tcl``) replaces each arm's guides with a path on the upper layers: the tap's output pin from M1 to M7, a band of M6 and M7 from the tap to the partition's pin, 13 cells of the routing grid high under the die's north edge, and the pin's column on M5 and M6. The arms keep their wide-wire, double-spacing rule.

Run top-post1
-------------

Run top-post1 is ``make signoff`` in a separate checkout with the clock balance step (run record "Top clock gates on the extraction") and the arm guides, on a copy of the release build, so that the top ran again from its first ECO step and the partition and its views were taken as built. Its figures follow.

- Routing: on the first ECO step's database all four arms run on M6, 76.0 to 78.2 um each, with about 1 um of M5 and M7 at their ends (read from that database's DEF; the route stage's arms were on M4 and M2). The detailed router routed the whole top clean in both steps (0 violations).
- Clock pins: the four partitions' clock pins are 132.5 to 135.0 ps at SS and 102.7 to 105.1 ps at FF, within 2.5 ps of each other (15.2 and 16.2 ps in release-1.0), and about 20 ps earlier than before.
- Clock record: skew 98.7 ps at SS and 77.0 ps at FF, both within 100 ps (96.6 and 109.3 ps in release-1.0); insertion 474.2 ps at SS and 311.9 ps at FF. The top's own registers span 423.0 to 474.2 ps at SS (51.2 ps; 412.4 to 489.4 ps in release-1.0). The design's earliest pins at SS are now ``u_part0``'s SRAMs (375.5 ps) and its latest the top's registers (474.2 ps): the delay chain at the clock port was set by the route stage against the slower arms, so the top now stands about 45 ps behind the partitions' mean register at SS, which the route stage's balance will take up when the top is built again from the start.
- Flat timing passes at SS and FF in both modes: setup +88.2 ps (SS), hold +20.5 ps (SS) and +4.7 ps (FF).
- Sign-off: ``dpa_partition`` SIGNOFF PASS (its build did not change); ``dpa_top`` SIGNOFF OPEN with 27 groups passing and electrical open: setup +45.5 ps (SS), hold +27.6 ps (SS), +15.1 ps (TT) and +4.7 ps (FF), 218.0 mW. **Slew is worse**: 51 data pins over the limit at SS, 42 at TT and 57 at FF, worst 566 ps at ``wire9764/A`` (35 pins, worst 516 ps, in release-1.0); the second ECO step ended with 74 pins over the limit before the threshold swaps (45 in release-1.0). The cause is not yet read: the arms now take M6 tracks in the strip over the partitions' north edge where the long links are held on M6 and M7, and the balance step adds cells in the centre.
- The project's own checks pass: targets (top hold buffers 5.25%, SLVT 8.6%), clock gate spread (farthest register 67.2 um), scan shift through all 69 chains (0 mismatches), scan-input proofs and the four-state reset check. ``make signoff`` ended with "every level and own check passed" after 166.0 minutes of wall time, beside a CI run.
