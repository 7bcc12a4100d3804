Top detailed route and final stage (runs top-route1 and top-final1, database of top-grt8)
=========================================================================================

Top-grt8's database (commit f0fb028, with the trunk's rule put back only after the repair) was routed in detail on 12 threads and taken through the flow's final stage to GDS, the partition's GDS merged. The final stage was started by hand, on 8 threads, because the global-route hook had changed since (commit c2d5150), so the stage stamps would have rerun global routing.

=====================================  ========================================================
figure                                 value
=====================================  ========================================================
detailed route                         46 min at 12 threads, 21.3 GB, 605,800 um of wire, 431,068 vias
router violations after 64 iterations  2 (M4 spacing, see below)
final GDS                              ``6_final.gds``, 127 MB with the four partitions
hold-buffer area, SLVT share           5.64% of cell area, 9.0% of cells
drop in the final report               VDD 1.14%, VSS 1.30%, fed over all M9 straps (not the bumps)
=====================================  ========================================================

The two router violations sit where the stacked staging SRAMs abut, each between the lower SRAM's obstruction and the upper one's ``read_data[0]`` pin on its bottom edge::

  violation type: Metal Spacing
    srcs: inst:u_input_sram0.u_ram net:u_input_sram1.read_data\[0\]
    bbox = (351.6420, 47.9040) - (351.6780, 47.9520) on Layer M4

The stacks need a gap of a row or two between their SRAMs. The floorplan is unchanged in this submission.

Flat timing, preliminary
------------------------

``scripts/flat_timing.tcl`` was run on the flow's final netlists and its own extraction (``6_final.v`` and ``6_final.spef`` of both levels, one extraction for both corners), not on sign-off's outputs, which do not exist for the top yet. Every driver with loads was annotated.

===========================  ==================  ==================
func mode                    SS                  FF
===========================  ==================  ==================
setup WNS                    -7.4 ps (1 path)    +150.9 ps
hold WNS, failing endpoints  -22.5 ps, 5         -22.2 ps, 30
worst hold out of u_part2    +10.2 ps            -3.7 ps (15)
worst hold out of u_part3    -22.5 ps (4)        -20.0 ps (8)
worst setup into u_part3     -7.4 ps (1)         +335.8 ps
===========================  ==================  ==================

The up-links of ``u_part2`` and ``u_part3`` miss hold, as top-grt8 showed after global routing, and one down-link path into ``u_part3`` misses setup at SS by 7.4 ps. The flow's own final report, in a session with both corners loaded, reads setup +1.6 ps and hold -27.9 ps, and 530 pins over the 320 ps slew limit, the worst at 667 ps on link and ingress nets that detailed routing made longer than the global route. The same report puts the clock pin of the channel link register ``u_distributor.g_dealer[3].link_valid`` at 730 ps, over the 595 ps insertion limit, which is the deviation of the link registers from the trunk branches listed in the README.

Not run: the top's sign-off run, sign-off's parasitics and the flat runs on them, the hold and slew ECO.

Sign-off, in part (run top-signoff1)
------------------------------------

``signoff run signoff/dpa_top.toml --only lock,placement,macros,grid,routing,power,ir,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels`` on top-final1 gave SIGNOFF FAIL with 11 groups passing. The benches, mutants, coverage, gate-level simulation, equivalence, crossings, drc and lvs were left out for time.

=============================  =============================================================================
group                          result
=============================  =============================================================================
lock, placement, grid, macros  pass
power, ir                      pass: 217.3 mW (each partition at its own run's 43.4 mW), drop 2.10% (limit 2.5%) fed at the 333 VDD and 312 VSS bump points
parasitics, sdc, constrained   pass
exceptions, levels             pass (the partition's own run says PASS)
routing                        fail: the 2 M4 spacing markers at the staging SRAM seams
slack                          fail: setup -11.1 ps at SS (``scan_in[62]`` to a top flop's SI in the functional mode); hold -27.9 ps at SS (7 endpoints) and -22.2 ps at FF (27 endpoints), on up-links and dealer link registers
clocks                         fail: clock slew 274 ps at ``u_distributor.g_dealer[0].link_valid`` (41 of 6,062 pins over 60 ps); skew of the top's own registers 238.5 ps
electrical                     fail: 530 pins over the slew limit at SS (worst 667 ps), 6 over the capacitance limit
=============================  =============================================================================

The functional-mode setup miss comes from the top's own scan inputs, which the SDC leaves timed in that mode; the partitions' scan inputs are cut there by a proven false path, and the top's own chains need the same treatment.

The preliminary flat run in the shift mode gave the same hold misses as the functional mode (-22.5 ps at SS, -22.2 ps at FF, 30 endpoints) and no setup miss. ``scripts/scan_shift.py`` on the routed top's netlist flushed all 69 chains, 51,583 bits and 1,469,248 flop values, without a mismatch.

Clock record in context, preliminary
------------------------------------

``scripts/clock_record_flat.tcl`` on the same flat inputs, SS, functional mode, arrivals from the ``clk`` port:

==========================  =========  =========  =========
group                       min        mean       max
==========================  =========  =========  =========
partition clock pins        139.6 ps   147.2 ps   156.0 ps
partition registers         371.6 ps   427.4 ps   501.6 ps
top registers               446.8 ps   492.4 ps   685.3 ps
staging SRAMs               436.9 ps   441.5 ps   445.3 ps
==========================  =========  =========  =========

Insertion is 685.3 ps (limit 595 ps) at a channel link register, and the skew over every register and SRAM clock pin is 313.7 ps (limit 100 ps); both fail. Each partition's registers sit 276.6 to 285.1 ps behind its clock pin in context, 8.6 to 17.0 ps more than the 268.0 ps that its port budgets assume.

The partition clock pins arrive about 50 ps earlier than the tree stage estimated (196.2 to 198.4 ps with placement parasitics), because the trunk's double-width rule lowers its resistance, which the placement estimate does not see. The top's register tree was delayed to match the later figure, so the partitions' registers now run about 65 ps ahead of the top's at SS. That is the cause of the up-link hold misses and a reason for the skew. The balancing after the tree has to see the trunk as it is routed, for example by measuring with the rule's resistance or balancing again after global routing.
