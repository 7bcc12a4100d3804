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

================================  ==================================================================
view                              built by
================================  ==================================================================
top GDS with the four instances   ``make top-final`` (``6_final.gds``, the partition's GDS merged)
partition abstract LEF            ``make partition-views``, from the routed partition
partition Liberty, one a corner   ``make partition-views``, each corner in a session of its own
netlists, SPEF, SDC               the flows' final stages, the sign-off runs, and ``constraints/``
per-instance clock reports        ``make clock-record`` (``build/flat/clock_record_slow.txt``, ``_fast``)
================================  ==================================================================

The partition's views are written from its routed database with the flow's merged-mode SDC, which gives the clock port no driving cell, because ``write_timing_model`` would count that cell into every arc. The SRAMs have typical timing views only, so every figure that rests on them carries a 10% derate and is an estimate.
