Ampthill-DPA specification
==========================

Ampthill-DPA is one parse and decode engine of the analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged at the top level and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two independent streams through a two-cycle transition loop on its own 256x64 table SRAM. The partitions return packed 128-bit field words, which the top merges into 512-bit output beats. The lane follows the UDP lane of the thesis proposal "Extreme Acceleration and Seamless Integration of Raw Data Analysis" (section 3.3, multi-way dispatch and variable-size symbols, and section 6.6.4 for its implementation).

At 8-bit symbols every lane slot consumes 0.5 byte per cycle, so the engine takes 4 x 6 x 2 x 0.5 = 24 bytes per cycle, or 20.4 GB/s at 850 MHz.

Levels and parameters
---------------------

=================  ====================  =========  =============================================  =============
level              module                instances  SRAMs                                          planned cells
=================  ====================  =========  =============================================  =============
top                ``dpa_top``           1          4 x ``fakeram7_64x256`` (2 input, 2 output)    14,000 own
partition          ``dpa_partition``     4          ``LANES`` x ``fakeram_256x64``                 27,000
=================  ====================  =========  =============================================  =============

``LANES`` is a parameter of ``dpa_partition`` with default 6. The design holds 28 SRAMs at ``LANES`` = 6. We set ``LANES`` from the first synthesis. At six lanes the partition maps to 32,126 logic cells (34,727 with buffers and ties), about 5,000 cells a lane, so five lanes (about 27,100) would come nearer the 27,000 planned. Five lanes would give 20 bytes per cycle, below the 24 that the specification requires, so ``LANES`` stays at 6 and the partition's count stays about 19% over its estimate. The top's own logic maps to about 19,700 cells against 14,000 planned, most of the difference being wide 2:1 selects on 512-bit beats, which ASAP7 builds from two cells a bit.

The 64 words of each staging SRAM hold one beat per lane slot (8 x ``LANES``) and four configuration beats per partition (16), which limits ``LANES`` to 6 as built. Seven lanes would leave room for two queued beats per partition, and eight for none. The other sizes follow from the plan and are fixed in ``dpa_pkg``.

====================  =====  ===============================================
constant              value  meaning
====================  =====  ===============================================
``PARTITIONS``        4      hardened partition instances
``SLOTS``             48     lane slots, 2 x ``LANES`` x ``PARTITIONS``
``HOST_STREAMS``      64     host stream numbers on ``in_dest``
``SEGMENT_CREDITS``   3      128-bit segments buffered per slot in the lane
``CONFIG_CREDITS``    2      down-link configuration transfers in flight
``UP_CREDITS``        6      up-link words in flight per partition
``OUT_FIFO_DEPTH``    64     output FIFO beats in the two output SRAMs
``CONFIG_QUEUE``      4      configuration beats queued per partition
====================  =====  ===============================================

Clock, reset and modes
----------------------

There is one clock, ``clk``, entering at the middle of the north edge, and no asynchronous domain, so the design needs no synchronizer. ``rst_n`` is synchronous and active low. The top registers it twice (stages 1 and 2), and every partition registers its copy once more (stage 3). The partitions' logic is reset by stage 3, and the top's while stage 2 or stage 3 is asserted, so that both leave reset at the same edge, whatever the length of the reset.

* ``in_ready`` and ``out_valid`` are cleared in the cycle after stage 1 is asserted, and stay low until the cycle after stage 3 is released. No port accepts or offers a transfer while the logic behind it is in reset.
* Reset discards all data in flight and clears the assignment table, the state descriptors, the lane registers, every credit counter, queue and FIFO, and the lane slots. The table SRAM contents are not cleared.
* The first cycle in which ``in_ready`` is high after reset is a normal cycle: a beat offered then is taken.

==========  ==========  ==================  ==============================
mode        ``clk``     ``scan_en``         use
==========  ==========  ==================  ==============================
``func``    1176 ps     0                   normal operation
``shift``   10 ns       1                   scan shift through every chain
==========  ==========  ==================  ==============================

Clock gates (``dpa_clock_gate``, around ``ICGx1_ASAP7_75t_R``) stay in the tree in both modes. Their test enable is ``scan_en``, so every register shifts in ``shift`` mode. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes.

Host streams and lane slots
---------------------------

The host names up to 64 streams on ``in_dest`` (0 to 63). The assignment table maps each host stream to one lane slot: an entry holds {valid, partition, lane, slot}. The slot index is

    k = partition x 2 x ``LANES`` + lane x 2 + slot    (0 to 47)

Each lane has two slots. A slot runs one stream at a time, from its start record to the end of its data. The host keeps the assignment of a stream fixed while the stream runs.

Input beats
-----------

A beat is taken when ``in_valid`` and ``in_ready`` are both high at a rising edge of ``clk``.

==================  ==========================================================
``in_dest``         beat
==================  ==========================================================
0 to 63             data beat of that host stream
64                  configuration beat
65 to 127           reserved; taken and discarded
==================  ==========================================================

Data beat
~~~~~~~~~

Byte i of a data beat is ``in_data[8i+7:8i]``, and ``in_keep[i]`` marks it valid. ``in_keep`` is a prefix (bytes 0 to n-1, n from 1 to 64). Every beat but a stream's last carries 64 bytes. ``in_last`` marks the stream's last beat. A data beat for a host stream whose assignment is not valid is taken and discarded.

The beat is dealt in four segments of 16 bytes: segment j holds bytes 16j to 16j+15. Only segments with at least one valid byte are sent to the lane, and the last of them carries the stream end when ``in_last`` is set.

Configuration beat
~~~~~~~~~~~~~~~~~~

A configuration beat holds eight 64-bit words, word i being ``in_data[64i+63:64i]``. Word 0 is the header. ``in_keep`` and ``in_last`` are ignored.

==========  ==============  ================================================================
bits        field           meaning
==========  ==============  ================================================================
3:0         ``kind``        0 assign, 1 table, 2 descriptor, 3 start, 4 register, 5 clear
5:4         ``partition``   target partition
8:6         ``lane``        target lane
9           ``slot``        target slot (assign and start)
17:10       ``address``     first table address, descriptor or register number; for assign, the host stream in bits 15:10
20:18       ``count``       data words that follow the header, 0 to 7
21          ``valid``       assign only: the new entry's valid bit
24:22       ``state``       start only: the slot's initial state
63:25       reserved        write 0
==========  ==============  ================================================================

============  ===========================================================================================
kind          action
============  ===========================================================================================
assign        Writes assignment entry ``address`` = {``valid``, ``partition``, ``lane``, ``slot``} at the top. It affects the beats that follow this beat.
table         Writes words 1 to ``count`` to table addresses ``address`` to ``address`` + ``count`` - 1 (modulo 256) of the lane.
descriptor    Writes words 1 to ``count`` to descriptors ``address`` to ``address`` + ``count`` - 1 (modulo 8) of the lane.
start         Starts ``slot`` of the lane in ``state``. The slot then consumes the data that it holds.
register      Writes bits 7:0 of words 1 to ``count`` to lane registers ``address`` to ``address`` + ``count`` - 1 (modulo 4).
clear         Writes all 256 table entries of the lane with zero (entry not valid). It takes 256 cycles.
other         Ignored.
============  ===========================================================================================

A table, descriptor, register or clear beat is applied only while both slots of the lane are idle. A start beat is applied only while its slot is idle. Until then the beat waits in its partition's configuration path, and configuration beats for that partition are applied in arrival order. Data segments are never held behind configuration.

A slot is idle after reset and after its stream has ended, until a start record is applied.

Host rules
~~~~~~~~~~

The host must keep these rules, which the testbench asserts:

#. A start beat for a slot is sent before the first data beat of its stream.
#. A table, descriptor, register or clear beat for a lane is sent only after the ``in_last`` beats of the streams running on both of its slots. A start beat is sent only after the ``in_last`` beat of the slot's previous stream.
#. After a new program is loaded, every table entry that the program does not write has been cleared (clear beat first), since an entry left from an earlier program, or from power-up, passes the check.
#. After a data beat for the slot of host stream s, whichever host stream sends it, or an assign beat of s, is taken in cycle t, the host ignores ``in_slot_free[s]`` in cycles t+1 and t+2. From cycle t+3 the bit is low while the slot cannot take another beat.

A host that sends a stream's beats only while its bit of ``in_slot_free`` is high (rule 4 included) never waits on another stream's slot. ``in_ready`` still falls while the configuration queue of the partition at the head of the input is full.

Staging and dealing
-------------------

The top stages each data beat in the two input SRAMs at address k, the beat's slot index: bits 255:0 in input SRAM 0 and bits 511:256 in input SRAM 1, both written in one cycle. A slot's staging entry is full from that write until its last segment has been read out. A data beat whose slot entry is full waits at the head of the input, and ``in_ready`` falls once two beats wait behind it.

Configuration beats for partition p are queued at input SRAM addresses 2 x ``LANES`` x 4 + 4p to 2 x ``LANES`` x 4 + 4p + 3. An assign beat is applied at the top and never queued.

Each partition has one dealer. It reads one half-beat (two segments) of one slot per SRAM read, and sends segments on its down-link at up to one a cycle. It reads a slot's half only when it holds as many segment credits for that slot as the half has segments to send. The partition holds three segments per slot and returns a credit for each freed segment, so the third segment covers the refill round trip. The dealer holds one read request for each input SRAM, so that a busy SRAM never idles it while the other has a ready half, and it has one read in flight at a time. Input SRAM writes have priority over reads, and the dealers share each SRAM by round robin.

Configuration for partition p travels on its down-link in arrival order, in four transfers a beat (words 0 and 1 in the first, 6 and 7 in the last), under two credits of its own.

====================  ======  ======================================================================================
down-link port        width   meaning
====================  ======  ======================================================================================
``dn_valid``          1       a transfer in this cycle
``dn_kind``           2       0 data segment, 1 configuration transfer
``dn_lane``           3       target lane (data)
``dn_slot``           1       target slot (data)
``dn_last``           1       data: the stream's last segment; configuration: the beat's last transfer
``dn_bytes``          4       data: valid bytes minus one (bytes 0 to ``dn_bytes`` are valid)
``dn_data``           128     segment bytes (byte i in bits 8i+7:8i) or words {2j+1, 2j}
``dn_credit``         2 x L   out of the partition; one cycle pulse for each freed segment, bit lane x 2 + slot
``dn_config_credit``  1       out of the partition; one cycle pulse for each applied transfer
====================  ======  ======================================================================================

Lane
----

Each lane has a stream buffer of three 128-bit segments per slot, eight state descriptors, four 8-bit lane registers, and one 256x64 table SRAM. The two slots alternate on the SRAM, one read a cycle, so each slot retires one transition every two cycles.

State descriptor
~~~~~~~~~~~~~~~~

A descriptor is written as bits 18:0 of a configuration word.

=======  ===================  ===========================================================
bits     field                meaning
=======  ===================  ===========================================================
7:0      ``base``             table base of the state
10:8     ``size``             symbol size minus one (1 to 8 bits)
11       ``peek``             0: the symbol is consumed; 1: it is read and not consumed
14:12    ``default_next``     next state when the entry does not match
18:15    ``default_action``   action when the entry does not match (operand 0)
=======  ===================  ===========================================================

Table entry
~~~~~~~~~~~

=======  ==============  =====================================================
bits     field           meaning
=======  ==============  =====================================================
0        ``valid``       the entry is in use
3:1      ``check``       the state that owns the entry
6:4      ``next``        next state
10:7     ``action``      action code
31:11    reserved        write 0
63:32    ``operand``     literal, dictionary word or register number
=======  ==============  =====================================================

Transition
~~~~~~~~~~

A slot in state S with bit pointer P takes its symbol X as the ``size`` + 1 stream bits from P upward. Stream bit b is bit (b mod 8) of byte b / 8, so symbols are read least significant bit first, and an 8-bit symbol at a byte boundary is that byte. The entry is read at address (``base``\ (S) + X) mod 256. It matches when it is valid and its ``check`` equals S. The transition then goes to ``next`` with the entry's action and operand, otherwise to ``default_next``\ (S) with ``default_action``\ (S) and operand 0. Unless the state peeks, P advances by the symbol size. Peek states that lead back to one another without a consuming state between them never end the stream, and only reset stops such a slot.

The loop takes two cycles. In the first, the SRAM reads the entry at the slot's registered address, and the window of eight stream bits at the advanced pointer is selected. In the second, the entry is checked, the next state's descriptor gives its base and size, and the masked window is added to the base to form the next registered address.

A slot forms its next address only when eight bits from its pointer are buffered, or when its stream's last segment is in the buffer. In the second case, when fewer bits remain than the next state's symbol size, the stream ends and the remaining bits are dropped. A slot that has to wait for data loses its turn and retries two cycles later. A segment is freed, and its credit returned, when the pointer leaves it or the stream ends in it.

Actions
~~~~~~~

Each slot builds 64-bit chunks of up to six positions. A position holds a data byte or a field-end marker.

====  ===============  =================================================================
code  action           positions added
====  ===============  =================================================================
0     none             none
1     append           the symbol, zero-extended to a byte
2     end field        one field-end marker
3     end record       one field-end marker, then the chunk closes as a record end
4     literal          ``operand``\ [7:0] (a Huffman symbol decoded by the entry)
5     run              ``operand``\ [7:0] (the literal), then the symbol (the count)
6     dictionary       ``operand`` bytes 0, 1, 2 and 3, in that order
7     compare          1 if the symbol equals lane register ``operand``\ [1:0] (its low ``size`` + 1 bits), else 0
8-15  reserved         none
====  ===============  =================================================================

A transition is applied whole or not at all: its action, next state and pointer take effect only when the slot can form its next address and its chunk can be queued, so the output never depends on timing. After a start record, the slot first forms its address from the initial state with no action. A default action of compare uses lane register 0, since its operand is 0.

When the positions of an action do not fit in the open chunk, the chunk first closes as data, and the action starts a new one. A chunk also closes as soon as it holds six positions, at an end record, and at the end of the stream. The chunk that closes at the stream end has kind stream end, even with no positions. The last transition's own action, and any close that it causes, come first, so a stream whose last symbol ends a record gives a record-end chunk and then an empty stream-end chunk. Chunk boundaries therefore depend only on the stream and the program, never on timing.

=======  ===========  =============================================================
bits     field        meaning
=======  ===========  =============================================================
2:0      ``lane``     lane in the partition
3        ``slot``     slot
5:4      ``kind``     0 data, 1 record end, 2 stream end, 3 empty (padding, no positions)
8:6      ``count``    positions used, 0 to 6
14:9     ``mask``     bit i set: position i is a field-end marker
15       reserved     0
63:16    positions    position i in bits 16+8i+7:16+8i; a marker or unused position reads 0
=======  ===========  =============================================================

A lane closes at most one chunk per transition. It hands closed chunks to the field packer through a four-entry queue. A transition goes ahead only while the queue, counting a chunk still in the action stage, has a free entry, and otherwise the slot waits. The test leaves out the chunk that the packer takes in the same cycle, so the packer stays off the transition loop.

Inside the partition
--------------------

``dpa_link_rx`` registers the down-link, passes data segments to their lane, and splits each configuration beat into items of one word each, which it offers to the target lane one at a time.

==================  ===========  ==================================================================
lane port           direction    meaning
==================  ===========  ==================================================================
``seg_valid``       in           a segment for this lane in this cycle (never more than the slot's credits allow)
``seg_slot``        in           its slot
``seg_last``        in           the stream's last segment
``seg_bytes``       in           valid bytes minus one
``seg_data``        in           segment bytes
``seg_free``        out          per slot, a one-cycle pulse for each freed segment
``cfg_valid``       in           a configuration item is offered
``cfg_kind``        in           table, descriptor, register, start or clear
``cfg_slot``        in           start: the slot to start
``cfg_address``     in           table address, descriptor number (bits 2:0) or register number (bits 1:0)
``cfg_word``        in           table entry, descriptor (bits 18:0), register (bits 7:0) or initial state (bits 2:0)
``cfg_accept``      out          the item is taken in this cycle (a valid and ready handshake)     
``chunk_valid``     out          a closed chunk is offered
``chunk_data``      out          the chunk
``chunk_ready``     in           the packer takes the chunk in this cycle
==================  ===========  ==================================================================

A table, descriptor, register or clear item is accepted only while both slots are idle and no transition of either slot is in flight, and a start item only while its slot is idle. A clear item is taken in one cycle, and its 256 writes follow in the next 256 cycles, during which the lane accepts no item. Items of other kinds are taken at once and dropped. ``dn_credit`` bit lane x 2 + slot is ``seg_free`` registered, and ``dn_config_credit`` pulses once for each configuration transfer whose words have all been applied.

Field packer and up-link
------------------------

The packer takes up to two chunks a cycle from the lanes, by round robin, and sends a 128-bit word {chunk B, chunk A} on the up-link when it holds an up-link credit. Chunk A precedes chunk B. A word with one chunk carries an empty chunk (kind 3, all other bits 0) as chunk B. The top returns one ``up_credit`` pulse for each word that it has passed on, so at most ``UP_CREDITS`` words are in flight.

Merge and output
----------------

The merge builds one output beat a cycle from the words that the up-links offer: quarter k (``out_data[128k+127:128k]``) carries partition k's word, and ``out_keep[k]`` marks it. Beats are passed in order, each exactly once.

* Without backpressure the beat bypasses the output SRAMs and reaches the port within five cycles of the word leaving the partition (limit nine cycles from the packed word filling).
* On an idle engine with its output in bypass, a one-byte stream on a started slot gives its stream-end chunk at ``out_data`` within 40 cycles of its beat being taken. The testbench measures this probe latency before backpressure and again once the FIFO has drained.
* The output register loads when ``out_ready`` is high or ``out_valid`` is low, so the first beat is shown without waiting for ``out_ready``. A one-beat skid register behind it holds a beat that arrives while the output stalls.
* While the output stalls, beats are written into the output FIFO (the two output SRAMs, 64 beats, bits 255:0 in output SRAM 0 and bits 511:256 in output SRAM 1, with ``out_keep`` in registers). Writes have priority over reads. While the FIFO holds beats, up-link credits are withheld, so the partitions stop once their words in flight have landed. The FIFO then drains at one beat a cycle, within 64 cycles, and the merge returns to bypass once it is empty.

Ports
-----

``dpa_top``:

=================  =========  =====  ===============================================
port               direction  width  meaning
=================  =========  =====  ===============================================
``clk``            in         1      clock, north edge, middle
``rst_n``          in         1      synchronous reset, active low
``in_valid``       in         1      input beat valid
``in_ready``       out        1      input beat taken (registered)
``in_data``        in         512    input beat
``in_dest``        in         7      host stream, or 64 for configuration
``in_last``        in         1      last beat of the stream
``in_keep``        in         64     valid bytes
``in_slot_free``   out        64     host stream s can take a beat
``out_valid``      out        1      output beat valid
``out_ready``      in         1      output beat taken
``out_data``       out        512    four 128-bit field words
``out_keep``       out        4      quarters that hold a word
``scan_en``        in         1      scan shift enable
``scan_in``        in         N      scan chain inputs, west edge
``scan_out``       out        N      scan chain outputs, west edge
=================  =========  =====  ===============================================

``dpa_partition`` has ``clk``, ``rst_n`` (stage 2 from the top), the down-link and up-link ports above, ``up_valid``, ``up_data[127:0]``, ``up_credit`` and its own scan ports. Every partition port is registered inside the partition next to its pin, and every top stream port is registered at the boundary, apart from ``out_ready``, which drives the output register's load enable. Scan outputs are tied low in the RTL and are connected when the chains are stitched.

Budgets
-------

==========================================  ============  ===========================================
item                                        figure        derivation
==========================================  ============  ===========================================
engine throughput                           24 B/cycle    48 slots x 8 bits / 2 cycles
input beats a cycle                         0.375         24 / 64
input SRAM accesses a cycle (each)          0.75          0.375 writes + 0.375 half-beat reads
down-link segments a cycle                  0.375         6 lanes x 1 B / 16 B
segment lifetime at 8-bit symbols           32 cycles     16 B / 0.5 B a cycle
refill round trip                           about 8       credit out, top, SRAM read, link in
chunks a cycle per partition (text)         about 1       6 lanes x 1 position / 6 positions
packer capacity                             2 chunks      one word a cycle
output FIFO drain                           64 cycles     64 beats at one a cycle
==========================================  ============  ===========================================

For delimited text each symbol adds one position, so chunks close six positions apart except at record ends. Programs that add several positions a symbol (dictionary words) or end a record every few symbols close chunks faster than the packer's two a cycle. The lanes then wait, and the output stays correct at a lower rate.

Floorplan
---------

The block is a strip 130 um high, fixed by its neighbours, with the four partitions in a row: ``u_part0``, ``u_part1``, the top's centre, ``u_part2``, ``u_part3``. ``u_part0`` and ``u_part1`` are placed R0 and ``u_part2`` and ``u_part3`` mirrored (MY), so every partition has its link pins on the edge that faces the centre. Links of the outer partitions run over the inner ones on M6 and M7, with repeaters in the channels.

==========================================  ==================  =============================================
item                                        size                derivation
==========================================  ==================  =============================================
partition core                              141.0 x 122.0 um    5,078 um2 of cells and 4,213 um2 of SRAMs at 54%
partition die                               145.3 x 126.4 um    core plus 2.16 um margins (row and M4 track grid)
lane SRAM                                   16.72 x 42.0 um     ``fakeram_256x64``
SRAM pin channel                            10 um               placement blockage; rows under 14 um get no taps
top die                                     746.9 x 130.0 um    4 partitions, 2 channels, centre, edge strips
plain channel between a pair                at most 12 um       drawn at 11.8 um, on track after placement
top centre                                  130 um              staging SRAMs (33.25 um each) and 24,500 cells
==========================================  ==================  =============================================

In the partition the six lane SRAMs stand in one row along the south edge, flush with the core edge, as three facing pairs, and each lane's loop logic lies north of its SRAM. The link pins are on the east edge above the SRAM row, the clock pin at the middle of the north edge, and the scan pins in the west third of the north edge, so the partitions offer their scan nets to the routing channel north of them. In the centre the two input SRAMs are stacked on the west side (MY, pins facing east) and the two output SRAMs on the east side (R0, pins facing west), each stack with four rows between its SRAMs, and with the distributor, merge and port registers between them. The input stream pins lie west of the clock pin and the output pins east of it.

The plan's 680 um strip assumed partitions of about 132 um and a centre of 110 um. The partition's 32,000 cells need 141 um of core at 54%, and at 110 um the top's 24,500 cells could not be placed beside the staging SRAMs, so the strip is 746.9 um, a ratio of 5.7 to 1.

Clocking
--------

The clock enters at the middle of the north edge. The top builds its own trunk, one branch west to a tap midway between the clock pins of ``u_part0`` and ``u_part1`` and one east to the matching tap of ``u_part2`` and ``u_part3``, with equal-length arms from each tap, each arm driven by a buffer of its own at the tap. The trunk is routed on M6 and M7 at double spacing and three times the minimum width: the plan's double width is an even multiple of the minimum width, which the deck forbids on these layers. The top's own registers, clock gates and staging SRAMs stay in the centre and hang on a local tree from the entry, behind a delay chain at the port that matches them to the partition registers; the chain is set after the tree and again after global routing, against the routed trunk. The plan hangs the top's link registers of ``u_part0`` and ``u_part1`` on the west branch and those of ``u_part2`` and ``u_part3`` on the east branch, so that each link shares the trunk up to its branch and OCV acts only on the rest. This design hangs them on the local tree in the centre instead, with the top's other registers, and that is the specification's choice: the link registers stand beside the merge and distributor logic that they feed, a branch tap for them would need a second tree in each half of the centre, and the link paths meet their hold and skew budgets without it. Each link then shares the clock path only up to the port's branch buffers, and the derates act on the rest of both sides. The evidence is flat timing of both levels together, which times every link with the partitions' own netlists and parasitics: in run top-post1 every path into and out of each partition passes hold at FF, the closest by 21.7 ps (out of ``u_part2``) and 29.3 ps (into ``u_part1``), with skew over both levels 98.7 ps at SS and 77.0 ps at FF. Run main-full1 misses hold on one link out of ``u_part2`` by 7.3 ps at SS in flat timing, behind a clock slew buffer that the top's ECO put on that receiver's clock gate, Run main-full2, with the receivers' clock pins carrying extra hold uncertainty in the top's hold repair and the clock slew buffer replaced by a copy of the net's driver, meets hold on every link again: the closest by 18.8 ps at SS (out of ``u_part1``) and 19.1 ps at FF (into ``u_part2``), with skew over both levels 68.2 ps at SS and 90.1 ps at FF.

=============================================  ===========================
segment (SS)                                   target
=============================================  ===========================
partition clock pin to its flops and SRAMs     200 ps
clock port to each partition clock pin         300 ps, within 15 ps
clock port to top flops and staging SRAMs      500 ps
worst insertion, both levels                   under 540 ps (limit 595)
skew, both levels                              under 60 ps (limit 100)
=============================================  ===========================

Each lane SRAM's clock pin is on its lane's register tree, one level above the registers (about 30 ps early), because the transition loop has no spare cycle for skew between the SRAM and the lane flops. The SRAMs need 50 ps of hold at every corner, so hold repair may use the kit's HB delay cells, and hold-buffer area is measured per level from the first tree.

Power
-----

The 3% static IR drop per rail is shared: 0.5% inside each partition and 2.5% in the top. The partition has M1 and M2 rails, M5 straps across the whole core (which also reach the SRAMs' M4 supply pins) and M6 straps as its supply pins. The top has M1 and M2 rails in the centre and channels, M5 to M7 straps, and an M8 and M9 mesh over the strip, joined to the partitions' M6 pins through M7. Drop analysis assumes 3 mW for each lane SRAM and 5 mW for each staging SRAM, and feeds each bump at several points on the M9 straps under its pad.

The bumps stand on a 25 um grid over the strip, VDD and VSS alternating in a checkerboard, so each rail's nearest bumps are 35 um apart. Each bump's 16 um pad feeds three points on every M9 strap of its rail beneath it. ``scripts/bump_sources.tcl`` derives the points from the top's grid and writes them into the top's sign-off configuration.

RTL freeze
----------

The RTL of both levels is frozen at the RTL of commit ed42dc1, the last RTL change, since which the partition has been routed and signed off and the top built on it. From the freeze on, every RTL change names its reason (a report, a review finding or a failing test) in its commit and in the design review record.

One change has been made since. The top's gate-level simulation (sign-off runs top-signoff2 to top-signoff5) stopped in the first cycle at the action-queue assertion of ``dpa_action``, because the partitions, simulated there as their RTL, receive a registered reset that starts at a random value in two-state runs. The queue check of ``dpa_action`` and the credit check of ``dpa_link_rx`` now wait for the first reset (commit 5db74b4; design review, case S6). Synthesized, the change alters the partition's netlist, so the partition was rebuilt with it, together with a denser M5 grid for the IR drop that the first rebuild missed (run partition-rb1), and the top after it (run record "Partition rebuilt for the top's gate-level simulation"). The top's gate-level simulation then passed all 24 runs (run top-signoff6).
