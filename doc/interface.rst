Ampthill-DPA interface
======================

The engine has one input stream and one output stream of 512-bit beats on the single clock ``clk``. The host sends data beats of up to 64 host streams and configuration beats on the input. The assignment table maps each host stream to one of the 48 lane slots. The output returns what the slots decode as 64-bit chunks, packed two to a 128-bit field word and up to four words to a beat, one word for each partition. The lane and its sizes are defined in the Ampthill-DPA specification. This note holds what the host and a testbench see at the ports of ``dpa_top``, with the links of ``dpa_partition`` for integration.

Ports
-----

=================  =========  =====  =======================================================
port               direction  width  meaning
=================  =========  =====  =======================================================
``clk``            in         1      clock, enters at the middle of the north edge
``rst_n``          in         1      synchronous reset, active low
``in_valid``       in         1      an input beat is offered
``in_ready``       out        1      the engine takes an offered beat
``in_data``        in         512    input beat
``in_dest``        in         7      host stream (0 to 63), configuration (64) or reserved
``in_last``        in         1      last beat of the host stream
``in_keep``        in         64     valid bytes of a data beat
``in_slot_free``   out        64     bit s is high while host stream s can take a beat
``out_valid``      out        1      an output beat is offered
``out_ready``      in         1      the sink takes the offered beat
``out_data``       out        512    four 128-bit field words
``out_keep``       out        4      bit k is high when quarter k holds a word
``scan_en``        in         1      scan shift enable
``scan_in``        in         69     scan chain inputs, west edge
``scan_out``       out        69     scan chain outputs, west edge
=================  =========  =====  =======================================================

Every stream port is registered at the boundary except ``out_ready``, which drives the load enable of the output register directly. The outputs ``in_ready``, ``in_slot_free``, ``out_valid``, ``out_data`` and ``out_keep`` come from registers and do not depend on any input in the same cycle.

The scan width is ``SCAN_CHAINS`` of ``dpa_pkg``, fifteen chains in each partition and nine in the top. The scan outputs are tied low in the RTL and are connected when the chains are stitched. Scan inputs and outputs are used only while ``scan_en`` is high, in the ``shift`` mode, and the tester observes ``scan_out`` only then.

==========  ==========  ===========  ==============================
mode        ``clk``     ``scan_en``  use
==========  ==========  ===========  ==============================
``func``    1176 ps     0            normal operation
``shift``   10 ns       1            scan shift through every chain
==========  ==========  ===========  ==============================

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. The top registers it twice (stages 1 and 2) and each partition once more (stage 3). The partitions' logic is reset by stage 3, and the top's while stage 2 or stage 3 is asserted, so that both leave reset at the same edge. We number cycles from the edge that first samples ``rst_n`` low (edge 0, followed by cycle 0) and from the edge that first samples it high again (edge r).

===========  ==================================  ===============================================
cycle        reset stages                        ``in_ready`` and ``out_valid``
===========  ==================================  ===============================================
0            stage 1 asserted                    as before reset, a beat can still be taken
1            stage 2 asserted, top in reset      low
2            stage 3 asserted, partitions reset  low
r            stage 1 released                    low
r + 1        stage 2 released                    low
r + 2        stage 3 released, all logic runs    low
r + 3                                            can be high, and this is a normal cycle
===========  ==================================  ===============================================

The table holds for a reset of any length from one cycle (r = 1).

Reset discards all data in flight, including a beat taken at the end of cycle 0. Results that have not been taken at the output by the end of cycle 0 are lost with it. Reset clears the assignment table, the state descriptors, the lane registers, every credit counter, queue and FIFO, and the lane slots, so every slot is idle afterwards. The table SRAM contents are kept.

The first cycle in which ``in_ready`` is high after reset is a normal cycle, and a beat offered then is taken. After reset the host assigns its streams, writes descriptors and lane registers and starts the slots again.

Input stream
------------

A beat is taken when ``in_valid`` and ``in_ready`` are both high at a rising edge of ``clk``. Because ``in_ready`` is a register, it cannot react to the beat offered in the same cycle. A beat that cannot proceed is therefore taken first and waits at the head of the input. Up to two beats behind it are still taken and wait behind it, and ``in_ready`` is then low until the beat at the head proceeds. Two conditions cause this:

* a data beat whose slot still holds a staged beat, until that entry has been read out to the lane
* a configuration beat for a partition whose configuration queue (four beats) is full, until a queued beat moves on

``in_dest`` selects the kind of beat.

==============  ==========================================================
``in_dest``     beat
==============  ==========================================================
0 to 63         data beat of that host stream
64              configuration beat
65 to 127       reserved, taken and discarded
==============  ==========================================================

Data beats
~~~~~~~~~~

Byte i of a data beat is ``in_data[8i+7:8i]`` and is valid when ``in_keep[i]`` is set. ``in_keep`` must be a prefix (bytes 0 to n-1, n from 1 to 64). Every beat of a stream carries 64 bytes except the last, which is marked by ``in_last`` and can carry 1 to 64 bytes. A data beat for a host stream whose assignment is not valid is taken and discarded.

Each data beat is staged at the top in the entry of its slot and dealt to the lane in 16-byte segments. Segment j holds bytes 16j to 16j+15. Only segments with at least one valid byte are sent, and the last of them carries the stream end when ``in_last`` is set.

Slot flags
~~~~~~~~~~

``in_slot_free[s]`` is high while the slot of host stream s can take another beat. A host that sends each stream's beats only while its bit is high, keeping host rule 4, never waits on another stream's slot. A data beat lowers the bits of every host stream assigned to its slot, and an assign beat the bit of the stream it names, while the beat waits in the input as well as afterwards. The bits fall only in the third cycle after the beat is taken, so the host ignores them for two cycles. The bit of a host stream without a valid assignment is low.

For example, when a beat of stream 5 is taken in cycle 100, the host ignores ``in_slot_free[5]`` in cycles 101 and 102, and so the bit of every other stream assigned to the same slot. From cycle 103 the bits are low until the slot can take another beat, and the next beat of stream 5 is offered once its bit is high again.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A configuration beat holds eight 64-bit words, word i in ``in_data[64i+63:64i]``. Word 0 is the header and words 1 to ``count`` carry data. ``in_keep`` and ``in_last`` are ignored.

=======  ==============  ================================================================
bits     field           meaning
=======  ==============  ================================================================
3:0      ``kind``        kind of beat, from the table below
5:4      ``partition``   target partition
8:6      ``lane``        target lane
9        ``slot``        target slot (assign and start)
17:10    ``address``     first table address, descriptor or register number (assign, the host stream in bits 15:10)
20:18    ``count``       number of data words after the header, 0 to 7
21       ``valid``       assign only, the valid bit of the new entry
24:22    ``state``       start only, the initial state of the slot
63:25    reserved        written as 0
=======  ==============  ================================================================

A beat that names lane 6 or 7 has no effect, and an assign beat that names one writes its entry as not valid.

==============  =====  ===================================================================  ==============================
kind            value  action                                                               applied when
==============  =====  ===================================================================  ==============================
assign          0      sets the entry of host stream ``address`` to {``valid``,             at the top, never queued
                       ``partition``, ``lane``, ``slot``}
table           1      writes words 1 to ``count`` to table entries ``address`` onwards,    both slots of the lane idle
                       modulo 256
descriptor      2      writes words 1 to ``count`` to descriptors ``address`` onwards,      both slots of the lane idle
                       modulo 8
start           3      starts ``slot`` in ``state``, the slot then consumes its data        the slot idle
register        4      writes bits 7:0 of words 1 to ``count`` to lane registers            both slots of the lane idle
                       ``address`` onwards, modulo 4
clear           5      writes all 256 table entries of the lane with zero (not valid)       both slots of the lane idle
6 to 15                ignored
==============  =====  ===================================================================  ==============================

An assign beat affects the data beats that follow it. Table, descriptor, start, register and clear beats travel to their partition, where they are applied in arrival order. A beat that is not yet allowed to apply waits in its partition's configuration path and holds back the later configuration beats of that partition, but it does not hold back data segments. A slot is idle after reset and after its stream has ended, until a start is applied. A clear takes 256 cycles, during which the lane accepts no other configuration.

Lane programs
-------------

A lane has eight state descriptors, four 8-bit lane registers and a table of 256 entries. A descriptor is written as bits 18:0 of a configuration word, and a table entry as the whole word.

=======  ===================  ===========================================================
bits     descriptor field     meaning
=======  ===================  ===========================================================
7:0      ``base``             table base of the state
10:8     ``size``             symbol size minus one (symbols of 1 to 8 bits)
11       ``peek``             set when the symbol is read and not consumed
14:12    ``default_next``     next state when the entry does not match
18:15    ``default_action``   action when the entry does not match, with operand 0
=======  ===================  ===========================================================

=======  ===================  =====================================================
bits     table entry field    meaning
=======  ===================  =====================================================
0        ``valid``            the entry is in use
3:1      ``check``            the state that owns the entry
6:4      ``next``             next state
10:7     ``action``           action code
31:11    reserved             written as 0
63:32    ``operand``          literal, dictionary word or register number
=======  ===================  =====================================================

A slot in state S takes its symbol X as the next ``size`` + 1 bits of the stream, least significant bit first. Stream bit b is bit (b mod 8) of byte b / 8, so an 8-bit symbol at a byte boundary is that byte. The entry at (``base`` of S + X) mod 256 matches when it is valid and its ``check`` equals S. On a match the slot goes to ``next`` with the entry's action and operand, and otherwise to ``default_next`` with ``default_action`` and operand 0. The pointer then advances by the symbol size unless the state peeks. Peek states that lead back to one another without a consuming state between them never end the stream, and only reset stops such a slot. When the stream's last segment is buffered and fewer bits remain than the next state's symbol size, the stream ends and the remaining bits are dropped.

Each slot builds chunks of up to six positions, a position being a data byte or a field-end marker.

====  ===============  =================================================================
code  action           positions added
====  ===============  =================================================================
0     none             none
1     append           the symbol, zero-extended to a byte
2     end field        one field-end marker
3     end record       one field-end marker, and the chunk closes as a record end
4     literal          ``operand[7:0]``
5     run              ``operand[7:0]``, then the symbol
6     dictionary       ``operand`` bytes 0, 1, 2 and 3 in that order
7     compare          1 if the symbol equals the low ``size`` + 1 bits of lane register ``operand[1:0]``, else 0
8-15  reserved         none
====  ===============  =================================================================

When the positions of an action do not fit in the open chunk, that chunk closes as data and the action starts a new one. A chunk also closes when it holds six positions, at an end record and at the end of the stream. The chunk that closes at the stream end has kind stream end, even with no positions. Chunk boundaries therefore depend only on the stream and the program, and never on timing.

Output stream
-------------

A beat is taken when ``out_valid`` and ``out_ready`` are both high at a rising edge of ``clk``. The output register loads when ``out_ready`` is high or ``out_valid`` is low. A beat is therefore shown without waiting for ``out_ready``, and once ``out_valid`` is high, ``out_valid``, ``out_data`` and ``out_keep`` hold until the beat is taken or reset begins. The sink may change ``out_ready`` in any cycle and may wait for ``out_valid`` before raising it.

Quarter k of a beat (``out_data[128k+127:128k]``) carries a word of partition k and is valid when ``out_keep[k]`` is set. A word is {chunk B, chunk A}, chunk A in bits 63:0, and chunk A precedes chunk B. A word with one chunk carries an empty chunk as chunk B (kind 3 with every other bit 0, the value 0x30).

=======  ===========  =============================================================
bits     chunk field  meaning
=======  ===========  =============================================================
2:0      ``lane``     lane in the partition
3        ``slot``     slot
5:4      ``kind``     0 data, 1 record end, 2 stream end, 3 empty
8:6      ``count``    positions used, 0 to 6
14:9     ``mask``     bit i set when position i is a field-end marker
15       reserved     0
63:16    positions    position i in bits 16+8i+7:16+8i, 0 for a marker or an unused position
=======  ===========  =============================================================

The quarter, ``lane`` and ``slot`` of a chunk name the slot that produced it, and the host maps the slot back to its stream through the assignment it wrote.

Latency and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~

Without backpressure a beat bypasses the output SRAMs and reaches the port within five cycles of its word leaving the partition. On an idle engine with its output in bypass, a one-byte stream on a started slot shows its stream-end chunk at ``out_data`` within 40 cycles of its beat being taken. The testbench measures this probe latency before backpressure and again after the FIFO has drained.

While the output stalls, a one-beat skid register behind the output register holds the beat that arrives, and later beats are written into the output FIFO (the two output SRAMs, 64 beats). While the FIFO holds beats, the up-link credits are withheld, and the partitions stop once their words in flight have landed. With ``out_ready`` high again, the FIFO drains at one beat a cycle and empties within 64 cycles, and the merge returns to bypass. Beats leave in order and each exactly once throughout.

Host rules
----------

The host must keep these rules, which carry the numbers used in the Ampthill-DPA specification (section Host rules). The testbench asserts all four.

#. A start beat for a slot is sent before the first data beat of its stream.
#. A table, descriptor, register or clear beat for a lane is sent only after the ``in_last`` beats of the streams running on both of its slots. A start beat is sent only after the ``in_last`` beat of the slot's previous stream.
#. When a new program is loaded, every table entry that the program does not write must have been cleared by a clear beat sent ahead of it, because an entry left by an earlier program or from power-up passes the check.
#. After a data beat for the slot of host stream s, whichever host stream sends it, or an assign beat of s, is taken in cycle t, the host ignores ``in_slot_free[s]`` in cycles t+1 and t+2. From cycle t+3 the bit is low while the slot cannot take another beat.

The formats above bind the host as well. ``in_keep`` is a prefix, every beat but a stream's last carries 64 bytes, reserved header and entry bits are written as 0, and the assignment of a stream stays fixed while the stream runs, from its start to the end of its data.

Partition links
---------------

Every partition port is registered inside the partition next to its pin. The partition's ``rst_n`` is stage 2 from the top, and the partition registers it once more as stage 3. The down-link carries at most one transfer a cycle from the top, either a data segment or a quarter of a configuration beat. Directions in the table are those of the partition.

======================  =========  =========  ===================================================================
port                    direction  width      meaning
======================  =========  =========  ===================================================================
``dn_valid``            in         1          a transfer in this cycle
``dn_kind``             in         2          0 data segment, 1 configuration transfer
``dn_lane``             in         3          data only, target lane
``dn_slot``             in         1          data only, target slot
``dn_last``             in         1          the stream's last segment (data) or the beat's last transfer (configuration)
``dn_bytes``            in         4          data only, valid bytes minus one (bytes 0 to ``dn_bytes`` are valid)
``dn_data``             in         128        segment bytes (byte i in bits 8i+7:8i) or words {2j+1, 2j}
``dn_credit``           out        2 x LANES  bit lane x 2 + slot pulses for one cycle for each freed segment
``dn_config_credit``    out        1          pulses for one cycle for each applied configuration transfer
``up_valid``            out        1          a word in this cycle
``up_data``             out        128        the word {chunk B, chunk A}
``up_credit``           in         1          pulses for one cycle for each word that the top has passed on
======================  =========  =========  ===================================================================

The top has one dealer for each partition. It reads a half-beat (two segments) of one slot per input SRAM read and sends up to one segment a cycle on the down-link. A configuration beat goes down in four transfers, transfer j carrying words 2j (bits 63:0) and 2j+1 (bits 127:64), with ``dn_last`` on the fourth. The links run on three credit loops.

===================  ======  =================================================================================
credit               count   rule
===================  ======  =================================================================================
segment              3       per slot, the dealer reads a half only when it holds a credit for each segment it will send
configuration        2       per partition, one configuration transfer in flight for each credit
up-link              6       per partition, a word is sent only with a credit, and credits are withheld while the output FIFO holds beats
===================  ======  =================================================================================

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address or resource, and says so where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - the two slots of a lane on its table SRAM
     - The slots alternate, one read a cycle, so each slot retires at most one transition every two cycles. A slot that has to wait for data loses its turn and retries two cycles later.
   * - table, descriptor, register or clear beat against running slots
     - The beat is applied only while both slots of the lane are idle and no transition of either slot is in flight. The table is therefore not written under a running stream.
   * - start beat against the slot's running stream
     - The start is applied only once the slot is idle, after the previous stream has ended in the lane.
   * - configuration beats of one partition
     - They are applied in arrival order, so a waiting beat delays the later ones. A running clear holds back further configuration for its lane for 256 cycles. Beats for different partitions are independent.
   * - configuration against data for the same slot
     - Rule 1 sends the start ahead of the data, but data segments are never held behind configuration and can reach the lane first. The lane keeps them until the start is applied. A table, descriptor or register beat sent before a start for the same lane is applied before that start, so the new stream runs on the new program.
   * - data segments and configuration transfers on one down-link
     - The interleaving is free. Data segments are not held behind configuration, and configuration keeps its arrival order.
   * - input SRAM write against dealer reads
     - The write goes first. Each dealer holds a read request for each input SRAM, and the four dealers share each SRAM by round robin, a dealer taking one of the two at a time.
   * - data beat for a slot whose staging entry is full
     - The beat waits at the head of the input. Once two beats wait behind it, ``in_ready`` is low for all streams until the entry is free.
   * - configuration beat for a partition whose queue is full
     - The beat waits at the head of the input. Once two beats wait behind it, ``in_ready`` is low for all streams until a queued beat moves on.
   * - data beat for an unassigned stream, or reserved ``in_dest``
     - The beat is taken and discarded, and it never holds the head of the input.
   * - assign beat against data beats of the same host stream
     - Data beats taken before the assign keep their old slot, and those after it go to the new one. A stream is reassigned only while it does not run.
   * - output FIFO write against read
     - The write goes first. With the up-link credits withheld, the writes stop once the words in flight have landed, and the FIFO then drains at one beat a cycle.
   * - chunks of one slot
     - They leave in the order they closed. Chunk A precedes chunk B in a word, the words of one partition keep their order in its quarter, and beats leave in order.
   * - chunks of different slots or partitions
     - The order is free. The packer takes chunks from the lanes by round robin, and the quarters of one beat belong to different partitions.
   * - reset against traffic
     - Everything in flight is discarded and the table SRAM contents are kept, as given under Reset.
