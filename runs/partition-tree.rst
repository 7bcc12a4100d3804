Partition clock tree
====================

The partition clocks 9,963 registers and six lane SRAMs from its ``clk`` pin. The tree step builds a gate tree to the 159 clock gates and a register tree (``clk_regs``) to the 1,354 free-running registers, and ``flow/scripts/post_tree.tcl`` then hangs each lane SRAM's clock pin on its lane's register tree. Sign-off reads 104.1 ps of skew at SS on the routed block (partition-final7), over the 100 ps that both levels together may take. Skew here is the largest minus the smallest clock arrival over every register and SRAM clock pin, as ``scripts/clock_record.tcl`` takes it.

Where the spread comes from
---------------------------

On the routed block (partition-final7, ``6_final.odb`` with its SPEF):

=========================  =======  ===========  ===========  ===========
sinks                      count    SS min, ps   SS max, ps   FF spread
=========================  =======  ===========  ===========  ===========
free-running registers     1,354    257.7        320.0        51.6
gated registers            8,609    215.9        309.9        68.5
lane SRAM clock pins       6        250.6        279.0        28.0
all                        9,969    215.9        320.0        81.3
=========================  =======  ===========  ===========  ===========

The tree step's own database already reads 95.8 ps at SS and 71.8 ps at FF, so the spread is made at the tree step and routing adds about a tenth. Two tails set it:

- The late end is the SRAM taps. Each SRAM clock pin (25 fF, about eleven buffer inputs) and its 15 to 41 um of wire load a level-3 net of the register tree, and the leaves behind those nets reach 309 to 320 ps. With the six SRAM pins taken off, the free-running registers span 16.6 ps instead of 52.5 ps.
- The early end is the tree tool's padding of the gate tree, one delay buffer per cluster of four gates. Gates of one kind get their clock 75 to 100 ps apart (the 8-register ``g_register`` gates at 137.7 to 240.0 ps). One cluster of 58 registers was left unpadded and lands at 216 to 221 ps, and two lane 2 gates behind a delay buffer of their own land at 309 to 310 ps.

Gate placement, levels and leaf wires matter little here. Every gate is within 37 um of its registers, every path has only BUFx24 cells, and the registers on one leaf spread by 4 ps or less.

Trials at the tree step
-----------------------

Each trial ran the tree step alone on the placed block at three threads, in a work area of its own, with the flow's settings and a changed post-tree script. Figures are on placement parasitics.

==============================  ========  ======  =======  ======  ======
figure                          baseline  t1      t2       t3      t4
==============================  ========  ======  =======  ======  ======
skew at SS, ps                  95.8      83.2    48.7     60.5    45.4
skew at FF, ps                  71.8      56.4    28.5     43.9    26.2
arrival at SS, ps               229-325   229-312 255-303  236-296 254-300
hold buffers                    1,154     976     928      967     916
setup WNS after repair, ps      27.1      26.7    26.1     24.9    22.0
==============================  ========  ======  =======  ======  ======

- t1 gives each SRAM a BUFx24 of its own beside the level-3 buffer that it used to hang behind, on that buffer's input. The SRAM stays one level ahead of its registers (15 to 27 ps at SS), and its load leaves the register net.
- t2 adds a step after the tree that compares each group of gates sharing a driver with the mean register arrival at SS. A BUFx24 goes ahead of a group more than 15 ps early, and a delay buffer that feeds only a late group comes out. It inserted two buffers ahead of the early cluster and removed three delay buffers. One late group (120 registers at 300 to 303 ps) stays, because its delay buffer feeds ten other clusters.
- t3 took that group's driver off the shared delay buffer, which moved it 64 ps instead of one buffer's 25 to 30 ps. Dropped.
- t4 asked the tree tool for tighter gate clusters. It formed the same 40 clusters, gained 3 ps and cost 4 ps of setup. Not adopted.

Routed trial
------------

Trial t2 was routed in its own work area with the flow's settings at three threads: tree step, global route (no overflow), detailed route (0 violations after 12 passes, 2 h 02 min), the partition's ECO and the final stage. The clock record script read both final databases with their extracted SPEF in the functional mode:

==========================================  ==================  ==================
figure                                      partition-final7    t2 routed
==========================================  ==================  ==================
skew at SS, registers and SRAMs             104.1 ps            57.7 ps
skew at FF, registers and SRAMs             81.3 ps             49.4 ps
mean arrival at SS and FF                   272.7, 171.1 ps     270.7, 169.9 ps
latest arrival at SS                        320.0 ps            299.8 ps
SRAM lead on its lane's registers at FF     -16.4 to 9.5 ps     2.7 to 15.0 ps
setup WNS at SS                             130.7 ps            120.5 ps
hold WNS at FF                              3.3 ps              3.9 ps
worst data slew at SS                       305.8 ps            301.2 ps
hold buffers in the final database          1,268               1,194
ECO swaps for slew and hold                 1 and 22            1 and 14
==========================================  ==================  ==================

The late end at SS is the lane 2 group that t2 left alone. At FF it is one subtree of lane 1's ``g_slot[0].g_segment[1]``, whose registers read at most 172 ps at the tree step and 191 to 203 ps after routing, with the trial's worst clock slew. We have not found why. The mean arrival stays within 2 ps of the 272.6 ps that the top's port budgets assume.

The change is in ``flow/scripts/post_tree.tcl``. It rebuilds the partition from its tree step and, through the new views, the top from synthesis. Not checked on the trial: IR drop round the eight added BUFx24 (an earlier rebuild found its IR hotspot at a cluster of tree buffers), the shift mode, the TT corner, the whole sign-off and skew across both levels.
