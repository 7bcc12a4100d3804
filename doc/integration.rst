Integration notes
=================

The engine is one hard block, ``dpa_top``, placed in a strip between the memory-channel controller to the north and the next engine to the south. It contains four copies of the hardened ``dpa_partition``. The accelerator carries twelve such engines.

Outline and pins
----------------

==================  ==========================================================================
item                value
==================  ==========================================================================
die                 746.9 x 130.0 um (run top-p2), height fixed by the neighbours
clock               ``clk`` at the middle of the north edge, on M5
input stream        ``in_*`` on the north edge, west of ``clk``
output stream       ``out_*`` and ``rst_n`` on the north edge, east of ``clk``
scan                ``scan_*`` at the north end of the west edge, on M4
south edge          no pins
signal layers       M1 to M7
supply              VDD and VSS on M9 straps, 1.6 um wide at a 10.8 um pitch, with an M8 mesh below
==================  ==========================================================================

The die is wider than the 680 um first planned: the partition came out 145.3 um wide at 54% starting utilization of its 32,000 cells, and the top's 24,500 cells needed a centre 130 um wide.

Timing at the boundary
----------------------

Every stream port has a 530 ps budget outside the block, counted from the mean clock arrival at the port registers, in both directions. ``out_ready`` drives the load enable of the output register directly, and every other stream port meets a register. The clock is 1176 ps in the functional mode and 10 ns in scan shift. Setup uncertainty is 35 ps and hold uncertainty 8 ps.

The host must keep the host rules of the interface document (a start record before its stream's data, configuration of a lane only after the last beats of its running streams, a clear before a new program, and the two-cycle hold-off on ``in_slot_free``).

Power
-----

The static IR drop limit of 3% per rail is shared between the levels: 0.5% inside each partition and 2.5% in the top. Drop analysis assumes 3 mW for each lane SRAM and 5 mW for each staging SRAM. The chip's bumps are modelled as several feed points on the M9 straps under each pad.

Hand-off views
--------------

In run release-1.0, ``make handoff`` on the release build wrote 27 files and the manifest. ``make handoff`` copies the views of the built databases into ``build/handoff`` and writes ``MANIFEST.txt`` last, with each file's size, checksum, source run and commit. It runs no flow stage, and it fails when an input is missing, older than the sign-off run it should follow, or different from what sign-off read.

================================  ==================================================================
view                              source
================================  ==================================================================
top GDS with the four instances   the top's ``6_final.gds``, whose partition cell is checked against the partition's GDS
partition GDS                     the partition's ``6_final.gds``
partition abstract LEF            ``make partition-views``, from the routed partition, the same file the top's flow reads
partition Liberty, SS, TT, FF     ``make partition-views``, each corner in a session of its own
netlists                          both levels' ``6_final.v``, and a netlist with supply pins written from ``6_final.odb``
SPEF at SS, TT and FF             the sign-off runs (one extraction serves all three corners)
SDC, ``func`` and ``shift``       the mode files in ``constraints/`` with every file they source
clock report                      ``make clock-record`` of the same sign-off runs
================================  ==================================================================

The partition's views are written from its routed database with the flow's merged-mode SDC, one corner to a session, and without any port's driving cell, because ``write_timing_model`` counts a port's driving cell into each of its arcs (with the input drivers in, the input hold arcs read 3.5 to 4.8 ps shorter, run views-nodrive). The SRAMs have typical timing views only, so every figure that rests on them carries a 10% derate and is an estimate.

Clock entry and insertion
-------------------------

The clock enters at the middle of the north edge. Two branch buffers beside the port drive a tap midway between each pair of partitions, and each tap drives the two partitions' ``clk`` pins. The top's own registers hang on a local tree behind a chain of delay buffers that holds them near the partitions' register arrival. In the release build (run release-1.0) the arrivals from the ``clk`` port are:

=========  =====================  ========================  =========================
instance   clock pin (SS / FF)    registers, mean (SS/FF)   registers, max (SS / FF)
=========  =====================  ========================  =========================
u_part0    154.4 / 125.0 ps       438.1 / 304.4 ps          467.2 / 337.8 ps
u_part1    142.9 / 113.6 ps       421.3 / 290.6 ps          450.4 / 323.9 ps
u_part2    158.1 / 129.8 ps       443.0 / 310.1 ps          472.1 / 343.5 ps
u_part3    148.8 / 119.8 ps       429.6 / 297.8 ps          458.7 / 331.2 ps
top        0.0                    444.0 / 265.9 ps          489.4 / 305.7 ps
=========  =====================  ========================  =========================

Each partition's port budgets assume 270.7 ps at SS (169.9 ps at FF) from its ``clk`` pin to the mean register, its own clock record alone. In context the latency is 278.3 to 284.9 ps at SS and 176.9 to 180.3 ps at FF. Insertion is 489.4 ps at SS, within the 595 ps limit. Skew over both levels is 96.6 ps at SS, within the 100 ps limit, and 109.3 ps at FF, over it (see the README's open items); the earliest pins at FF are the top's staging SRAMs (234.2 ps). The partitions' clock pins are 15.2 ps apart at SS and 16.2 ps at FF, against the plan's 15 ps: the arms from the taps to ``u_part0``, ``u_part2`` and ``u_part3`` are routed on M4 (and M2) along the north edge, the arm to ``u_part1`` on M6 and M7. The full tables are in ``runs/excerpts/release-1.0-clock-record-ss.txt``, ``-ff.txt`` and ``release-1.0-handoff-clock-report.txt``.

The partition's Liberty views give each input a hold time from the block's own clock and data delays without their derate, so on the worst link into each partition the top reads 17.6 to 20.6 ps more slack than flat timing at FF (run views-nodrive; 23.4 ps with the earlier views that carried the input drivers, run top-flat6). The top's ECO repairs those links with 21 ps of extra hold uncertainty at the partitions' clock pins, and flat timing is the check for them. An integrator who times the top on these views must add the same margin or time it flat.

What was run on the views: the top's flow and sign-off read the LEF and Liberty above, and flat timing reads both levels' netlists and sign-off SPEF. The hand-off folder as a whole was not read back into another tool.
