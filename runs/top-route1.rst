Top detailed route and final stage (runs top-route1 and top-final1, database of top-grt8)
========================================================================================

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
