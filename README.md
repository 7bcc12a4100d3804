# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

![Top level after routing](doc/images/dpa_top.png)

The top level after detailed routing and the final stage (run top-eco4, after the ECO): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink. The top's flops and clock gates stay in the centre; the channels and edges hold repeaters, port buffers and the trunk's taps.

## Status

The design is **not signed off**. `dpa_partition` is routed to GDS and its whole `signoff` run gives SIGNOFF PASS (run partition-final3 at commit a62cdf1, 27 checks; repeated at commit fc33399 with 28 checks, `build/signoff/dpa_partition`). The top is built on the routed partition's views by the flow of commit e06139b (runs top-p5, top-cts6, top-grt10, top-route2, then the ECO and final stage of top-eco4) and routed to GDS without a router violation. Its whole `signoff` run (top-signoff5, with this commit's sign-off configuration but for one pending row) passes 26 groups, among them timing in both modes at every corner, drc, lvs, routing and IR drop; the clocks group failed only because `signoff/pending` still listed the clock slew that the ECO had repaired, and the row is gone (`--only clocks,electrical`, run top-clocks5). Two groups stay open, each listed in `signoff/pending`: gate-level simulation (the partitions' RTL assertions fire before their registered reset arrives) and the slew of 51 data pins. Flat timing on sign-off's parasitics passes in both modes at SS and FF; the skew over both levels is 134.3 ps against 100 ps. Each row names the run (in `runs/`) and commit that gave its figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at least 24 bytes a cycle | 24.00 at both levels | top-signoff5 and partition-final3 |
| bench runs | every run passes | 12 of 12 runs at the top; partition passes | top-signoff5, partition-final3 |
| mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 (1 proved equivalent) and 19 of 20; the survivors are ones that no input reaches (Verification, section "Mutants"); partition passes | top-signoff5, partition-final3 |
| coverage | 90% of lines and branches | top 100% of 724 lines and 295 branches; partition passes | top-signoff5, partition-final3 |
| partition cells | about 27,000 (estimate) | 32,126 logic cells, 34,727 in all, at `LANES` = 6 | partition-p3 synthesis |
| top's own cells | about 14,000 (estimate) | 24,535 | top-p1 synthesis |
| partition starting utilization | 54% | 54.0% (first synthesis), 64.9% final | partition-p1, partition-final1 |
| plain channels | at most 12 um | 11.79 um and 11.79 um | `make targets` on top-eco4 |
| scan chains | at most 800 flops, none across a partition edge | partition 15 chains, longest 665; top's own 9, longest 674; all 69 flushed through the routed top after the ECO, 0 mismatches in 51,583 bits and 1,469,248 flop values | `make partition-scan-check` on partition-final1; `make top-scan-check` on top-eco4 |
| SLVT share | at most 35% of cells | partition 19.5%, top 8.8% | `make targets` on the routed partition (partition-final1) and on top-eco4 |
| hold buffers | under 10% of cell area | partition 1.44%, top 4.87% | `make targets` on the routed partition (partition-final1) and on top-eco4 |
| skew | at most 100 ps across both levels | **missed**: 134.3 ps at SS, 126.7 ps at FF; the partition alone spreads 106.8 ps at SS | `make clock-record` on top-signoff5 (run top-flat3), partition-final3 |
| insertion delay | at most 595 ps | 505.1 ps at SS (top registers 379.7 to 505.1 ps, partition registers 370.8 to 497.1 ps, partition clock pins 143.1 to 157.5 ps) | top-flat3 |
| static IR drop | 0.5% partition, 2.5% top | partition passes sign-off's `ir`; top 2.10% VDD and 1.98% VSS, fed at 333 VDD and 312 VSS bump points | partition-final3, top-signoff5 |
| global route | no overflow | partition 0; top 219 edges under the M8 straps left to the detailed router | partition-grt1, top-grt10 |
| detailed route | no violation | partition 0; top 0 (route stage, 36 min at 12 threads; the ECO routes the whole top again, 7 passes, 78 min at 6 threads) | partition-route1, top-route2, top-eco4 |
| timing at sign-off | setup and hold closed, every mode and corner | top setup +41.3 ps (SS), hold +5.3 ps (FF); partition +133.5 ps, +1.6 ps | top-signoff5, partition-final3 |
| flat timing at SS and FF | setup and hold closed | setup +42.3 ps (SS), hold +29.0 ps (SS), hold +0.8 ps (FF), in both modes | `make flat-timing` on top-signoff5 (run top-flat3) |
| slew | at most 320 ps (data), 60 ps (clock at TT) | partition passes; top **51 data pins over** at SS (worst 826 ps, link repeater inputs; 201 before the ECO); clock pins pass | top-signoff5, top-clocks5 |
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS; 43.4 mW, gate-level simulation 24 of 24 runs | partition-final3 |
| top at sign-off | SIGNOFF PASS | **not signed off**: 26 groups pass; clocks passes once the stale pending row is gone; gatesim and electrical open, each listed in `signoff/pending`; 217.1 mW | top-signoff5, top-clocks5 |
| four-state reset check | no control output unknown after reset | passes; fails without a reset | `make xcheck`, 39aceb8 |

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The RTL is frozen (see the specification, section "RTL freeze").

## Open items

In the order we expect to take them:

- Gate-level simulation of the top: the partitions are simulated as their RTL there, and their action-queue and credit assertions fire in the first cycle, because their reset is a registered copy from the top that starts at a random value in two-state runs. The fix (the checks wait for the first reset) changes the partition's synthesized netlist. The partition rebuilt with it in a separate work area (run partition-rb1) passed every check but IR drop, 0.555% against the partition's 0.5%, at a buffer of its register tree (the landed partition has 0.467%), so the partition's grid needs more margin first. A second rebuild with the M5 straps at half the pitch (run partition-rb2, not landed) drops 0.253%, with setup +98.0 ps in its flow report; its whole sign-off, and the top's rebuild on it, come next.
- Slew: 51 pins of the routed top over 320 ps at SS after the ECO (201 before), the worst 826 ps at the input of an outer link repeater. The ECO sizes its repeaters by the placement estimate, and the routed links over and round the partitions come out longer; the next step sizes them by the global route (run record "Top ECO in the chain", in `runs/`).
- Skew: the partition alone spreads 106.8 ps at SS, over the 100 ps that both levels together may take; both levels give 134.3 ps.
- The top's link registers hang on the local tree in the centre, not on the trunk branches as planned; insertion is within the limit.
- The trunk's arms to the outer partitions run on M4 along the north edge, not on M6 and M7 (guides of top-grt10, wires of top-eco4). The trunk takes three times the minimum width, since the deck forbids the planned double width on M6 and M7.
- The top's die is 746.9 x 130 um, wider than the planned 680 um, because the partition came out 145 um wide at 54% and the top's logic needed a 130 um centre.

The project's own open items and the sign-off checks that still fail are listed in `signoff/pending`.

## Building

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and ImageMagick for the pictures, Python 3, and the machine's `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` (`.ci/run`) | the test command: lock, design, bench and mutants at both levels, the partition through placement, the floorplan and placed-database checks, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the partition and then the top, then the project's own checks; fails at the end if any step failed |
| `make bench` | lock, design and bench at both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make partition-timing`, `make partition-check` | partition flow to placement, placed timing at SS and FF, floorplan check |
| `make partition-cts`, `-grt`, `-route`, `-final`, `make partition-views` | partition back end and its hand-off views (abstract, Liberty a corner, GDS) |
| `make top-synth`, `-place`, `-cts`, `-grt`, `-route`, `-final` | top flow on the partition's views |
| `make top-eco` | the scripted ECO on the routed top (clock slew, slew, capacitance and hold on extracted parasitics, then the whole top routed again); its database becomes the route stage's result, which `make top-final` reads |
| `make xcheck`, `make targets`, `make partition-scan-inputs`, `make top-scan-inputs`, `make partition-scan-check`, `make top-scan-check` | four-state reset check, hold-buffer area, SLVT share and channels, the scan-input proofs of both levels, scan shift of the partition and of the whole top |
| `make flat-timing`, `make clock-record` | flat timing of both levels at SS and FF in both modes, and the clock record of every instance in context, from the sign-off runs' netlists and parasitics |
| `make bump-sources`, `make pictures` | the generated bump feed points of the top's sign-off configuration, and the layout pictures |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model with its case generator, generated cases |
| `constraints/` | SDC for both levels, by mode |
| `flow/` | ORFS configurations and the project's floorplan, pin, macro, power-grid, scan and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
