Ampthill-DPA design review
==========================

The plan was reviewed by working concrete cases through it, and the fixes below went into the plan before design work started. Host rules are numbered as in the Ampthill-DPA interface (section Host rules).

Plan cases
----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two segments per slot in the lane, re-reading the staging entry to send one segment loads each input SRAM with 1.125 accesses a cycle, and the engine reaches 21.3 B/cycle. Waiting for two credits instead leaves a refill gap of 7 cycles in every 64 and gives 21.6 B/cycle.
     - high
     - The lane buffers three segments per slot. The dealer reads a half-beat once two credits of the slot are free.
     - Workload run at ``bytes_per_cycle`` = 24, which also checks that no slot starves in the steady window.
   * - R2
     - The packer took one chunk a cycle and each field had a separate chunk. A 124-byte row of 16 fields needs 23 chunks, or 1.11 chunks a cycle per partition at 6 B/cycle, and one-digit fields need 3 a cycle.
     - high
     - A chunk holds up to six positions and marks field ends in a mask. The packer takes two chunks a cycle, and the up-link carries one word a cycle.
     - Workload run with fields of 1 to 20 bytes.
   * - R3
     - A table base plus an 8-bit symbol spans all 256 entries. A second 8-bit state, such as a quoted-field state or the program in the other slot, collides with the first at every entry.
     - high
     - Each lane has eight state descriptors with a default transition each. Every entry carries a 3-bit check, and a mismatch takes the default transition in the same cycle.
     - ``two_programs`` run, workload run with a multi-state CSV program, and placed timing of the transition loop at SS.
   * - R4
     - Through single-port SRAMs the output FIFO passes at most 0.5 beat a cycle. After ``out_ready`` is low for 20 to 200 cycles at the peak field rate, writes and reads share the port, the FIFO never empties and bypass never resumes, so every field misses the nine-cycle limit. An eight-cycle wait to fill the quarters of a beat breaks the limit by itself.
     - high
     - Writes have priority over reads. Up-link credits are withheld while the FIFO holds beats, the FIFO drains at one beat a cycle and the merge returns to bypass. The merge does not wait to fill quarters.
     - ``backpressure`` run, which checks the drain within 64 cycles and the probe latency after it.
   * - R5
     - A stream at 4-bit symbols holds its staging entry for 256 cycles. A host that sends one beat of each stream in turn stalls on it every round, and all 48 streams drop to 12 B/cycle.
     - medium
     - ``in_slot_free[63:0]``, with its host rule in the Ampthill-DPA interface.
     - ``slow_stream`` run.
   * - R6
     - A table load sent right behind a stream's last beat reached the lane SRAM about 5 cycles later, while about 190 cycles of that stream were still staged, and rewrote the table under it. Eight 64-bit words filled the beat and left no room for a header.
     - high
     - Configuration is applied per partition in arrival order under separate credits. Table writes wait until both slots are idle, and a start waits until its slot is idle. A beat carries a header word and up to seven data words.
     - ``table_after_last`` run.
   * - R7
     - With ``out_ready`` registered, the port register loads beat B while the host holds A for a cycle and A is lost, or it still shows A for a cycle after A was taken and A arrives twice.
     - high
     - ``out_ready`` drives the load enable of the output register directly, and a one-beat skid register sits behind it.
     - ``ready_toggle`` and ``ready_random`` runs.
   * - R8
     - ``in_ready`` was cleared by the second reset stage and stayed high for a cycle after reset began. A beat taken in that cycle was lost.
     - medium
     - ``in_ready`` and ``out_valid`` are cleared by the first stage and stay low until the partitions' stage is released. Reset discards all data in flight.
     - ``reset_mid`` run, with ``in_valid`` held high and a beat taken in the first cycle after reset.
   * - R9
     - The staging SRAMs have 1,056 data inputs with 50 ps of hold. Five BUFx2 on each come to 385 µm², which is 19% of the top's cell area against a limit of 10%.
     - high
     - The SRAM clock pins are clocked about 30 ps early, one tree level above their registers. HB delay cells are allowed, and the hold-buffer area is measured at each level from the first clock tree.
     - Hold-buffer area script at both levels, from the first clock tree run.
   * - R10
     - The top's link registers hung on a local tree from the clock entry and the partitions' on the trunk at their clock port, with about 460 ps of unshared path on each side. At 5% OCV this costs 46 ps at SS and 25 ps at FF, and an inner down-link misses hold by about 35 ps. A fix on the partition side would land in all four instances.
     - medium
     - The top's link registers hang on the trunk branch of their partition pair. Link hold is repaired in the top, in both directions. Not built so far: the link registers hang on the top's local tree, and link hold is repaired in the top by buffers.
     - Flat timing at SS and FF, with hold checked on every path between the partitions and the top.
   * - R11
     - With 20 mW of staging SRAMs in the centre (1.6 W/mm²) and one feed point per bump at 50 µm, the drop came to 2.7% against the 2% planned. The drop inside a stock block is about 0.2% against the 1% reserved for it.
     - medium
     - The budget is split as 0.5% to the partition and 2.5% to the top. Each bump is modelled as several points over its pad area.
     - Sign-off static IR drop check at each level.
   * - R12
     - M5 straps placed only over the SRAMs leave the M2 rails of the 132 x 72 µm logic area without a connection to the M6 supply pins, because M2 and M6 both run horizontally.
     - medium
     - M5 straps run across the whole partition core.
     - Sign-off grid check of the partition.

Cases from the requirements
---------------------------

A later reading of the plan against the requirements found five more cases, and the top's gate-level simulation a sixth. The fix column gives the way the design answers each of them. Cases S17 to S19 and S21 were found after the RTL freeze by tests at the ports of ``dpa_top`` against the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A waiting configuration beat can block the data it waits for. Table beats for a lane whose slot 1 still needs ten beats fill the configuration queue, ``in_ready`` falls, the beats of slot 1 cannot enter and the engine hangs.
     - high
     - Host rule 2 sends a table, descriptor, register or clear beat only after the ``in_last`` beats of the streams on both slots, and a start only after the slot's previous ``in_last``. Host rule 1 sends a start before its stream's data. The testbench asserts both.
     - ``config_wait`` and ``table_after_last`` runs, and the testbench assertions on the host rules.
   * - S2
     - A sink that waits for ``out_valid`` before raising ``out_ready`` never sees a beat when only ``out_ready`` loads the output register.
     - high
     - The output register loads when ``out_ready`` is high or ``out_valid`` is low.
     - ``valid_first`` run.
   * - S3
     - Stale table entries, left by an earlier program or random after power-up, pass the 3-bit check and replace the default transition.
     - high
     - Every entry has a valid bit, the clear beat writes a lane's table to zero, and host rule 3 requires it before a new program.
     - ``decode`` run, with program B loaded after program A in one lane.
   * - S4
     - One mask bit cannot record two field ends at one position, so empty fields are lost and ``a,,b`` gives two fields.
     - high
     - Every field end takes a chunk position of its own, marked in the mask. A symbol still adds at most four positions, and for delimited text each symbol adds one, so data chunks still close at six positions.
     - ``decode`` run with empty fields, and the workload run.
   * - S5
     - A host that obeys ``in_slot_free`` can still stall every stream, because the bit falls a few cycles after a beat is taken. A beat of the same stream sent in that window stalls the input for about 120 cycles.
     - medium
     - Host rule 4 has the host ignore the bit for two cycles after each beat of a stream.
     - ``slow_stream`` run, with beats of one stream back to back at the earliest cycle the rule allows.
   * - S6
     - At the top, the partitions' reset is a registered copy that starts at a random value in a two-state simulation, so a partition's action-queue and credit assertions can fire in the first cycle, before any reset has acted (gate-level simulation of the top, 0 of 24 runs, sign-off runs top-signoff4 and top-signoff5).
     - low
     - The queue check of ``dpa_action`` and the credit check of ``dpa_link_rx`` wait for the first reset (RTL change after the freeze, commit 5db74b4).
     - ``gatesim`` of both levels in the whole sign-off runs: 24 of 24 runs pass in partition-final5 and partition-final6, and 24 of 24 at the top in top-signoff6.
   * - S7
     - The placer put ``u_merge.g_receive[3]``'s 128 registers on both sides of the output staging SRAMs, with the clock gate on the far side. The gated tree's leaves crossed the SRAMs, the gate's output had 312 ps of slew, and the far registers were clocked at up to 766.8 ps at SS, so the links from ``u_part3`` missed hold by 43.9 ps and insertion reached 718.3 ps (runs top-signoff6 and top-flat4).
     - high
     - After global placement every clock gate of the top stands at the median of its registers, and a register more than 70 um from it or behind an SRAM is drawn towards it. The placed-database check fails a gate whose registers stand farther or behind a macro, at both levels.
     - ``make gate-spread-check`` in CI, which fails eight gates of top-signoff6's placement, and the clock record of the closing run.
   * - S8
     - The partition's own tree spreads its registers and SRAM clock pins over 104.1 ps at SS (run partition-final6), more than the 100 ps skew budget over both levels, so no top can meet the budget around it.
     - high
     - Open. At the tree step the six SRAM clock pins (25 fF each, on register leaf nets) make the late tail, and the tree tool's uneven padding of the clock gates makes the early one. A post-tree step that gives each SRAM a buffer of its own and evens out the gate groups brought the tree step's skew from 95.8 ps to 48.7 ps at SS, with fewer hold buffers (trial t2 in the run record "Partition clock tree"). It rebuilds the partition from its tree and the top from synthesis, and is not in the build yet.
     - The clock record of every instance in context, at SS and FF.
   * - S9
     - Hold inside a partition reads 3.3 to 5.3 ps worse in flat timing than in the block alone, because the top's trunk arm up to the block's first clock buffers lies after the last common pin and takes the derate on both sides (lane 4's ``default_next[2]`` at -4.96 ps in ``u_part1``, +0.36 ps alone).
     - medium
     - The partition's ECO raises hold to 8 ps by threshold swaps on the routed block, with the clock port's in-context transition.
     - The partition's ECO log and flat timing at FF in both modes.
   * - S10
     - Repeaters that the repair plans over a partition have no row there and are legalised to the die edge or the next channel, 152 um apart, and the link between them took the lower metals along the partition's north edge: 1.29 ns of slew at one repeater's input (run top-signoff6).
     - medium
     - Links that the ECO changes and that cross a partition are held on M6 and M7 at its global route, so that one repeater in each channel, about 157 um apart, can keep the slew limit. Held at the flow's own global route, all 832 such links overflowed M6 and M7, so the flow leaves them free. The ECO's second step adds repeaters where the routed links still detour.
     - The electrical group of the top's sign-off.
   * - S11
     - The requirement that a field reaches the output port within nine cycles of its packed word filling, without backpressure, had no check. The probe run bounded 40 cycles end to end.
     - medium
     - A simulation-only check in the top RTL judges every word of every bench run without backpressure (RTL change after the freeze, for this reason).
     - The ``LATENCY`` line of every bench run at both levels, and a run with the bound lowered to 2, which fails.
   * - S12
     - The top's ECO repairs hold on estimates and then routes the whole top again, which moves the wires of nets it never touched. Hold read +10.0 ps before that route and -9.1 ps at FF on its extraction (run top-eco6), and a hold round in the same session stopped at once on EST-0104.
     - medium
     - A second ECO step in a session of its own reads the first step's database and extraction, repairs slew and hold on them, and routes the top again.
     - The second step's extraction in the ECO log and the slack group of the top's sign-off.
   * - S13
     - A partition's Liberty view takes each input's hold time from the block's clock and data delays without the derate, which flat timing applies to the 187 ps of clock tree inside the block. A link from the top into ``u_part1`` read +21.0 ps at the top and -2.4 ps in flat timing at FF (run top-flat6).
     - medium
     - The top's second ECO step repairs hold with 21 ps more hold uncertainty at the partitions' clock pins, the gap measured with views written without driving cells (run views-nodrive: 17.6 to 20.6 ps). Views that carry the derated checks would remove the need for it.
     - Flat timing at FF, group "hold into" each partition.
   * - S14
     - Each of the top ECO's two steps routes every signal net again, which lays new detours on nets that were clean: the second step's repair leaves 54 slew misses on its own route, and the threshold swaps 47 (run main-full1; 57 slew and 8 capacitance misses, all in the centre, in run main-full2). A third step that routed only the nets it changed did not converge: 1,007 violations along the strip over the partitions' north edge after 64 iterations.
     - medium
     - Open. The third step was taken out again (run record "Top ECO, third step"). Routing only the nets still over a limit, inside the boxes round their pins, was tried on the partition's routed database and dropped: the router works through the whole block for 30 nets (record "Top hold margin out of the partitions"). The misses need routing room along the north strip and in the centre; the 8 capacitance misses of main-full2 are hold buffers that S16's uncertainty called for, which its new form no longer does.
     - The electrical group of the top's sign-off.
   * - S15
     - The top's clock meets the skew budget at one corner or the other but not both: its registers hang behind cells (the port's delay chain and the tree) and the partitions' behind the trunk's wire, so the top's registers came 45.7 ps behind the partitions' at SS and 8 ps ahead at FF (run main-full1). The chain was set against a partition latency of 280 ps where the top reads 254 ps, the staging SRAMs' 30 ps lead grew to 41 to 51 ps in routing and made them the earliest pins at FF, and a clock slew buffer made one gate's registers the latest at SS: skew 117.0 ps at SS.
     - high
     - The chain is set against 254 ps; each staging SRAM gets a delay buffer at the tree step, and more at the first ECO step if still the earliest at FF; a clock pin over the ECO's clock slew target is driven by a copy of its net's driver instead of a buffer. Run main-full2: 68.2 ps at SS and 90.1 ps at FF.
     - The clock record of every instance in context, at SS and FF (``make clock-record``).
   * - S16
     - A partition view's clock-to-output arcs read hold better than flat timing, by 6.1 ps at SS and 3.6 ps at FF on the link out of ``u_part2`` that missed by 1.2 ps at the top and 7.3 ps in flat timing (run main-full1); the top's hold repair allowed for the gap only at the partitions' clock pins, on links into a partition.
     - medium
     - The second ECO step's hold repair put 8 ps more hold uncertainty on the 624 top clock pins that partition outputs reach. Run main-full2: every link passes flat hold, the closest by 18.8 ps at SS and 19.1 ps at FF; but that uncertainty also covers the scan links ending at those registers, and took 207 more endpoints under the repair margin on the tree stage's database of run main-full3, 207 of them scan inputs (record "Top hold margin out of the partitions"), whose hold buffers ended over the capacitance limit in main-full2. Since commit 740c5b6 the margin is an early derate on the partitions' own arcs, lowered until every endpoint that a partition output reaches loses 8 ps (0.91 there; 14 more endpoints, no scan input). Not yet through a build.
     - Flat timing at SS and FF, groups "hold out of" each partition, and the slack group of the top's sign-off.
   * - S17
     - A reset of one cycle (``rst_n`` low at one edge only) reset the top at edge 2 and the partitions at edge 3, so the top, running again from cycle 2, took the partitions' pre-reset pin registers at edge 3. A ``dn_credit`` pulse took a segment credit counter from 3 to 0, a ``dn_config_credit`` pulse the configuration credits from 2 to 3, and a stale ``up_valid`` word became a beat of the new epoch. ``in_ready`` and ``out_valid`` were high in cycle 2, stale chunks left the output, and the engine could hang until the next reset. A reset of two or more cycles hid it.
     - high
     - The top's units are held in reset while stage 2 or stage 3 is asserted, which also closes the host ports, so the top and the partitions leave reset at the same edge for any reset length (RTL change after the freeze, for this reason).
     - ``reset_mid`` run, twelve one-cycle resets with chunks flowing from all four partitions, then traffic with output stalls.
   * - S18
     - 48 streams started together, with full beats sent as soon as ``in_slot_free`` allows, settled at one beat per slot every 140 cycles, 21.9 bytes a cycle. A dealer held one read request, tied at its pick to one input SRAM, and picked again only after it was issued, so it idled while its SRAM was busy with a write or another dealer's read even when the other SRAM was free. With the streams aligned, the 48 writes came as one burst every 140 cycles and the pattern kept itself.
     - high
     - Each dealer holds a read request for each input SRAM, picked by round robin among the ready halves kept there, and takes a grant from one SRAM at a time. The SRAM that arbitrates first alternates every cycle (RTL change after the freeze, for this reason).
     - ``workload`` run, whose figure comes from 48 aligned streams of 32 full beats and fails below 24 bytes a cycle.
   * - S19
     - ``in_slot_free`` cleared only the bit of the stream that sent a data beat still in the input, marked the slot's other streams busy only once the beat was written to staging, and saw an assign beat only when it was applied at the head. A beat that waited behind one that could not proceed left the other streams of its slot with their bits high for 28 cycles, and a host that followed them had its beat wait at the head, so ``in_ready`` fell for every stream.
     - medium
     - A data beat in the port, head or tail register clears the bit of every stream assigned to its slot, and an assign beat there the bit of the stream it names. Host rule 4 now counts any data beat for the stream's slot and an assign of the stream (RTL change after the freeze, for this reason).
     - ``two_programs`` run, two streams sharing a slot and an assign taken behind a waiting beat, then a host that follows the bits with ``in_ready`` checked.
   * - S20
     - Drawing each gate's far registers in along straight lines (S7) piled them up where the lines meet the reach or leave an SRAM's shadow, which is along the staging SRAMs' pin edges. On the repaired top 936 registers were drawn, the channel's edge bins read up to 106% of their rows at placement and 84 to 115% at global route, and the detailed route needed 43 passes and 2 h 01 min, its late violations in those bins (run main-full7).
     - high
     - A gate whose registers cannot all stand within the reach of one point, or stand on both sides of an SRAM, is cloned after global placement, its registers split in halves along their longer extent down to groups of 32 until each group fits, each copy on the same clock, enable and test enable. Trial top-p11: nine gates into 48 copies, 377 registers drawn, the edge bins 58 to 81% at placement, global route at setup +40.0 ps with 306 overflowing edges, and a detailed route without violations in 12 passes and 45 minutes.
     - ``make gate-spread-check`` in CI over every gate and copy, and the top's detailed route and sign-off in the next complete build.
   * - S21
     - A data beat in the input's port register took its slot from the assignment table, corrected for an assign applied at the head but not for an assign of its own stream still waiting in the tail register ahead of it. Behind a beat waiting at the head, such a beat lowered the bits of the streams on its stream's old slot, and the bits of its new slot stayed high until the assign reached the head (about 200 cycles in the case found). The beat itself was routed right, because its entry is corrected again in the tail register.
     - medium
     - A data beat in the port register takes the entry that an assign of the same stream in the tail register will write, ahead of the table and the head (RTL change after the freeze, for this reason).
     - ``two_programs`` run, last part: an assign and the only beat of a stream taken behind a waiting beat, with the bit of the new slot's idle stream held low from the beat's third cycle.
