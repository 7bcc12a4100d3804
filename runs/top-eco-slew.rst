Top ECO, third step: slew repaired on the routed top, changed nets routed alone (failed, removed)
===============================================================================================

Before this step the top's ECO had two routing steps, and each routed every signal net of the top again. The second step's repair spaced repeaters for the first step's routed wire, but its own route laid new detours on nets that had been clean, so the slew misses never went to zero: 51 pins over 320 ps at SS in run top-post1 (35 in release-1.0), the worst 20 of them inputs of link repeaters (``wire9764/A`` 566 ps).

Change tried (commit bdf2f82)
-----------------------------

- ``flow/top/eco_hold.tcl`` now serves two steps, named by ``ECO_STEP``. With ``hold`` it is the second step as before. With ``slew`` (the new third step, stage ``top-eco-slew``) it reads the second step's database and extraction, repairs slew, capacitance and hold on them as the second step does (changed nets estimated at twice the platform's wire figures, 21 ps of extra hold uncertainty at the partitions' clock pins), and then routes only the nets that the repair changed, around the wires of every other net. A database without a miss passes through unchanged.
- ``place_and_route`` (``flow/top/eco_procs.tcl``) has a scope ``changed_or_keep``: if the route of the changed nets cannot finish, the procedure gives up and the step keeps its input database, which its log says.
- DRT-1231 retry. Routing only the changed nets, the detailed router stops on a pin without an access point, on a register that the repair did not touch (trials top-ecohold1, 2 and 5, all on ``u_assign.g_entry\[59\].entry_code\[3\]$_DFF_P_/SE``). The retry committed after release 1.0 read the pin's name from the Tcl error, which holds only the message number (``DRT-1231``; seen in a scratch session with a deliberate ``detailed_route`` error), so it could never have matched. The router's output is now copied to a string while it runs (``utl::teeStringBegin``), the pin is read from there, and the wires of every net on the cells within 5 um of that pin come off before the route starts again, up to three attempts.
- ``flow/top/eco_swap.tcl`` (the threshold swaps, now the last step) reads the third step's database.

Run main-full1
--------------

Run main-full1 is ``make signoff`` as one command in a clean clone of main with an empty build folder, at the Makefile's pinned thread counts. It was started at commit 0de0f91 (partition views without driving cells). Before any top stage began, the clone was moved to commit bdf2f82, which adds this step and changes only the top's ECO files, so the partition and its views come from the same files at both commits. Everything up to the top's second ECO step ran as in earlier builds:

- top global route: 201 overflowing edges (227 in release-1.0); first ECO step before repair: setup +46.3 ps, hold +5.4 ps, 275 slew misses; after its whole-top route: setup -90.5 ps, hold -43.0 ps, 83 slew and 2 capacitance misses;
- second ECO step (``repair_design``: 253 buffers in 159 nets, 16 resized; 8 hold buffers; whole-top route clean): setup +49.6 ps, hold -1.2 ps, 54 slew misses.

The third step then found 103 slew and 2 capacitance violations at its 20% margins, inserted 139 buffers in 103 nets and 5 hold buffers, and asked the detailed router to route the 231 changed nets:

- The router stopped in its first pass on ``u_assign.g_entry\[59\].entry_code\[3\]$_DFF_P_/SE`` (DRT-1231), the same pin as in trials top-ecohold1, 2 and 5. The retry read the pin from the router's output, took the wires off 954 nets on the cells within 5 um of it, and routed again: the pin found access this time, so the retry works.
- The second route did not converge: 6,264 violations after the first pass, then 1,406, 1,195, 1,016, and 1,007 from the 8th iteration to the 64th, the router's last (17.6 minutes at 12 threads). The violations are 752 shorts, 184 end-of-line keep-outs, 27 metal spacing and 24 cut spacing, spread along the strip over the partitions' north edge (y 104 to 130 um, on M2 to M7, from x = 0 to 575 um) and in the centre, not near the freed pin. The changed nets, held on M6 and M7 over the partitions where they cross one, find no free tracks in that strip among the wires of the nets that keep theirs.
- The step's check of the router's report stopped the stage ("1007 routing violations remain"), so ``make signoff`` ended after 5 h 4 min without the top's sign-off (``make signoff: failed: top-final dpa_top(not-built) top-scan-check flat-timing clock-record``).

The step's input was then copied as its output by hand (``5_5_eco_hold.odb``, ``.sdc`` and ``5_eco_hold.spef`` as ``5_5_eco_slew.*``), its stamp was touched, and ``make signoff`` was run again in the same build folder. It reran the threshold swaps, the final stage, both sign-off runs and the own checks. That database is the one that the flow without the third step would give, byte for byte, since the swaps read the second step's files unchanged.

The threshold swaps then read 54 pins over the limit, swapped 71 cells and left 47 pins over (five of them driven by cells already at SLVT); setup +49.6 ps and hold -1.2 ps at the step's own reading.

Outcome
-------

The third step is taken out of the chain again (``flow/top.mk``, ``flow/top/eco_hold.tcl`` and ``flow/top/eco_swap.tcl`` as at 0de0f91), so that main's flow is the one that gave this run's database. ``place_and_route`` keeps the working DRT-1231 retry and the ``changed_or_keep`` scope, which now also gives up on a route that ends with violations; no step uses it. The slew misses stay open: the ECO's whole-top routes lay new detours, and the nets that the repair changes cannot be routed alone in the north strip. The fix lies in routing room along that strip (the floorplan's north edge and the partitions' top rows) rather than in another repair round.

Sign-off of main-full1
----------------------

The tail of the ``make signoff`` recipe was replayed by hand after the second call, by a script outside the repository: the top's sign-off ran beside the partition's, not after it, so its power, IR and levels groups stopped on the partition's missing ``report.json``. Those three were run again with ``signoff run signoff/dpa_top.toml --only power,ir,levels`` into a folder of their own once that report existed, and passed (218.0 mW). Figures:

=================================  ==========================================================
check                              main-full1
=================================  ==========================================================
``dpa_partition``                  SIGNOFF PASS (27 checks), setup +129.4 ps, hold +9.2 ps FF
top setup (SS)                     +44.1 ps
top hold                           -1.2 ps SS, +1.3 ps TT, +0.8 ps FF, one endpoint
top slew (SS, TT, FF)              47, 36, 34 pins, worst 645 ps at ``wire10079/A``
top clock slew (TT)                37.4 ps, passes
flat timing                        setup +86.5 ps SS; hold -7.3 ps SS, -2.8 ps FF, one link
clock record                       insertion 494.2 ps SS; skew 117.0 ps SS (fails), 80.8 ps FF
own checks                         pass
=================================  ==========================================================

The one hold endpoint, ``u_part2/up_data[114]`` to ``u_merge.g_receive[2].receive_word[114]``, lies behind the first ECO step's clock slew buffer on the ``g_receive[2]`` clock gate, whose clock pin read 59.8 ps against the step's 55 ps target. The buffer moves that gate's 128 registers later, and they are the latest pins of the design at SS (494.2 ps). The second step's hold repair adds its extra uncertainty at the partitions' clock pins only, which covers links into a partition but not this link out of one. Excerpts are in ``runs/excerpts/main-full1-*``.
