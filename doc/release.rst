Release 1.0
===========

**Release 1.0 is not signed off.** ``dpa_partition`` gives SIGNOFF PASS at release. ``dpa_top`` gives
SIGNOFF FAIL at release on one group, electrical (35 data pins over the 320 ps slew limit at SS), and
the project's clock record misses skew at FF (109.3 ps against 100 ps). Every other sign-off group
and every other check of the project passes. The open items are listed at the end.

What 1.0 is
-----------

Release 1.0 is commit 1fc7f15, tagged ``v1.0`` on the commit that adds these notes, the README's
figures, the layout pictures and the report excerpts to it; that commit changes no design, constraint
or flow file. It contains:

- the RTL of both levels at ``LANES`` = 6, frozen (see the specification, section "RTL freeze"), with
  its testbench, reference model, generated cases and mutants;
- the constraints of both levels in both modes, ``func`` and ``shift``;
- the flow of both levels, from synthesis to the final database, with the partition's ECO and the
  top's three ECO steps, and the partition's hand-off views that the top is built on;
- the project's own checks (flat timing, clock record, scan shift, scan-input proofs, four-state reset
  check, targets, clock gate spread) and the sign-off configurations of both levels;
- ``make handoff``, which writes the hand-off views listed in the integration notes.

The release run
---------------

Run release-1.0 is ``make signoff`` as one command on a clean checkout of 1fc7f15 with an empty build
folder, at the thread counts pinned in the Makefile, on this project's 15-core machine. It took 192.8
minutes of wall time (3 h 13 min; 1,355 minutes of user time) and ended with ``make signoff: failed:
clock-record``, the only step that failed. ``signoff run --release`` then ran at both levels on the
same build, and ``make handoff`` wrote 27 views and the manifest.

==============================  ========================================================================
item                            release-1.0
==============================  ========================================================================
``dpa_partition``, release      SIGNOFF PASS, 28 checks pass; setup +129.4 ps (SS), hold +9.2 ps (FF),
                                43.4 mW, static IR drop 0.24%
``dpa_top``, release            SIGNOFF FAIL, 28 groups pass, electrical fails (35 pins over the slew
                                limit at SS, worst 516 ps at ``wire9506/A``); setup +53.2 ps (SS),
                                hold +26.2 ps (SS), +16.3 ps (TT), +5.8 ps (FF); 217.8 mW; IR 2.09%
``dpa_top``, ``make signoff``   SIGNOFF OPEN: the same result, with electrical open on its pending row
flat timing                     passes at SS and FF in both modes; setup +56.0 ps (SS), hold +28.2 ps
                                (SS) and +5.1 ps (FF)
clock record                    insertion 489.4 ps (SS) and 343.5 ps (FF) against 595 ps; skew 96.6 ps
                                at SS passes, **109.3 ps at FF misses** the 100 ps limit
partition clock alone           49.0 ps spread at SS, 48.0 ps at FF, over its 9,963 registers
scan shift                      69 chains through the routed top, 0 mismatches in 51,583 bits
scan-input proofs, xcheck       pass
targets                         SLVT 20.2% and 8.5%, hold buffers 1.27% and 5.37% of cell area,
                                channels 11.79 um
clock gate spread               145 top gates, farthest register 67.2 um (limit 70 um)
==============================  ========================================================================

The report excerpts of this run are in ``runs/excerpts/release-1.0-*``, and its sign-off figures in
``runs/signoff.csv``.

Open items
----------

- Slew at the top: 35 data pins over 320 ps at SS, worst 516 ps. They end links that the router took
  far from the straight line in the centre and along the partitions' north edge.
- Skew at FF: 109.3 ps, from the top's staging SRAMs (234.2 ps) to ``u_part2``'s registers (343.5
  ps). The partitions' clock pins are 16.2 ps apart at FF, against the plan's 15 ps.
- The trunk's arms to the partitions' clock pins are routed on M4 and M2 along the north edge, not on
  M6 and M7.
- The top's link registers hang on the local tree, not on their pair's trunk branch as planned.
- The partition's Liberty views carry the input ports' driving cells; the top's ECO covers the
  difference with extra hold uncertainty, and flat timing is the check.
