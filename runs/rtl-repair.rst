RTL repairs after the freeze: one-cycle reset, aligned streams, slot flags
==========================================================================

Three defects of the top's RTL were found by tests at the ports of ``dpa_top`` against the interface. Each now has a bench run that fails on the RTL of commit 0bd8354 and passes on commit bdc89b9 (design review S17 to S19). The partition's RTL is unchanged, so its build and views are not affected.

One-cycle reset
---------------

With ``rst_n`` low at one edge only (r = 1), the top's units were reset at edge 2 by stage 2 and the partitions at edge 3 by their own stage 3. The top ran again from cycle 2 and took the partitions' pin registers at edge 3, which still held pre-reset values: a ``dn_credit`` pulse took a segment credit counter from 3 to 0, a ``dn_config_credit`` pulse the configuration credits from 2 to 3, and a stale ``up_valid`` word was offered as a beat of the new epoch. The host ports were closed by stage 1 and opened by stage 3, which with r = 1 are never low together, so ``in_ready`` and ``out_valid`` could be high in cycle 2.

The top's units are now reset by a register that holds stage 2 and stage 3 together (``reset_top_n``), and the same term opens the host ports. The top and the partitions leave reset at the same edge for every reset length.

Aligned streams
---------------

With all 48 slots started together and full beats sent as soon as ``in_slot_free`` allowed, every slot settled at one beat every 140 cycles. A dealer held a single read request, tied at its pick to one input SRAM, and picked again only after it was issued. It made at most one read every two cycles and idled whenever its SRAM served a write or another dealer, even with the other SRAM free. The 48 writes then came as one burst every 140 cycles, and the pattern kept itself.

Each dealer now keeps one request register per input SRAM, each filled by round robin among the ready halves stored in that SRAM. A source held in either register is not picked again, which keeps a slot's halves in order. The two SRAMs' arbiters take turns at going first, and the second leaves out the dealer that the first granted, so a dealer still has one read in flight. In the repaired run the aligned streams give 23.9965 bytes a cycle over the steady window, which the bench prints as 24.00, with the slowest slot at 0.4994. A copy of the bench that printed every beat taken (kept outside the repository) showed each slot's beat periods alternating round 128 cycles in steady state (for example 131 and 125) and averaging 128, so the shortfall lies in the slope over the window rather than in a starving lane.

Slot flags
----------

``in_slot_free`` cleared only the sending stream's bit for a data beat still in the port, head or tail register. The slot's other host streams were marked busy at the staging write, and an assign beat counted only when applied at the head. Up to two beats wait behind a beat that cannot proceed, so a beat for a shared slot could sit in the input for tens of cycles with the other streams of that slot showing free.

A data beat in any of the three registers now clears the bit of every stream assigned to its slot, and an assign beat there the bit of the stream it names. Host rule 4 counts any data beat for the stream's slot and an assign of the stream.

Bench runs
----------

Sign-off runs of lock, design and bench at the top (``make bench``). The failing lines are those of the same cases on the RTL of 0bd8354.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - RTL of 0bd8354
     - RTL of bdc89b9
   * - ``reset_mid``
     - ``in_ready is 1 in reset`` and ``out_valid is 1 in reset`` after the first one-cycle reset; a stale chunk (``slot 41: extra chunk``) and an unmatched word in the latency check after a later one
     - passes, 13 resets, 4,009 words judged, 10 discarded by reset
   * - ``workload``
     - aligned part 21.94 bytes a cycle, ``engine consumed 21.94 bytes a cycle in the steady window, expected 24.00``, every slot at 0.457
     - passes, aligned part 24.00 (23.9965), CSV part 23.9998
   * - ``two_programs``
     - ``in_slot_free[11] high in 28 cycles``, the same for bit 12, then ``paced beat of stream 48 waited 123 cycles for in_ready``
     - passes
   * - all twelve
     - 9 of 12 pass
     - 12 of 12 pass at both levels, 8.6 s of simulation at the top

The reset case was also generated with r = 2, where it passes on the old RTL, so the run depends on the one-cycle reset. It stops at the bench's limit of 20 errors on the old RTL, near the sixth reset, so the hang that a stale credit pulse can cause is not reached there.

Not yet run
-----------

The repaired RTL has not been through a layout in this record. The three repairs touch only the top's own units (``dpa_top``, ``dpa_ingress``, ``dpa_distributor``), so the next build reruns the top from synthesis on unchanged partition views.
