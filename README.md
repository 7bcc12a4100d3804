# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

![Top level after routing](doc/images/dpa_top.png)

The top level after detailed routing, the ECO and the final stage (run top-eco5, commit 61c571e): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink. The top's flops and clock gates stay in the centre; the channels and edges hold repeaters, port buffers and the trunk's taps.

## Status

The design is **not signed off**. Every figure below comes from `make` runs at commit 61c571e, whose design and flow this commit keeps, on an empty build folder, unless its row names an earlier run.

- `dpa_partition` is routed to GDS and its whole `signoff` run gives **SIGNOFF PASS** (run partition-final6, 27 checks; every recorded figure equals that of partition-final5, the run that first passed with the RTL change, the M5 straps at half pitch and the partition's ECO stage).
- `dpa_top` is built on the partition's views to GDS without a router violation (runs top-route6 and top-eco5). Its whole `signoff` run (top-signoff6) passes 26 groups, among them gate-level simulation (24 of 24 runs), clocks, drc, lvs, routing, IR drop, equivalence and mutants. It **fails on hold** (-43.9 ps at SS, -19.8 ps at FF) and stays open on the slew of 39 pins (worst 1.293 ns). Gate-level simulation failed only because `signoff/pending` still listed it, and that row is gone.
- Flat timing passes setup in both modes and misses hold (-42.7 ps at SS, -19.8 ps at FF). The clock record misses insertion at SS (718.3 ps against 595 ps) and skew (345.5 ps against 100 ps). The late end of all three is the gated tree of one output receiver, `u_merge.g_receive[3]`, whose registers this rebuild placed on both sides of the output staging SRAMs, with the tree's root 38 um from its clock gate (run record "Top ECO in the chain", section "Top rebuilt on the rebuilt partition").

Each row names the run (in `runs/`) that gave its figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at least 24 bytes a cycle | 24.00 at both levels | top-signoff6 and partition-final6 |
| bench runs | every run passes | 12 of 12 runs at the top; partition passes | top-signoff6, partition-final6 |
| mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 (1 proved equivalent) and 19 of 20; the survivors are ones that no input reaches (Verification, section "Mutants"); partition 30 of 30 and 20 of 20 | top-signoff6, partition-final6 |
| coverage | 90% of lines and branches | top 100% of 732 lines and 299 branches; partition 100% of 330 lines and 160 branches | top-signoff6, partition-final6 |
| partition cells | about 27,000 (estimate) | 32,126 logic cells, 34,727 in all, at `LANES` = 6, in the first synthesis; 34,863 in synthesis now | partition-p3 synthesis, partition-final6 |
| top's own cells | about 14,000 (estimate) | 24,535 | top-p1 synthesis, top-signoff6 |
| partition starting utilization | 54% | 54.0% (first synthesis); die 145.314 x 126.360 um (18,362 um2), core 140.994 x 122.040 um (17,207 um2) | partition-p1, partition-final6 |
| plain channels | at most 12 um | 11.79 um and 11.79 um | `make targets` on top-eco5 |
| scan chains | at most 800 flops, none across a partition edge | partition 15 chains, longest 665; top's own 9, longest 674; all 69 flushed through the routed top, 0 mismatches in 51,583 bits and 1,469,248 flop values | `make partition-scan-check` on partition-final6; `make top-scan-check` on top-eco5 |
| SLVT share | at most 35% of cells | partition 20.1%, top 8.6% | `make targets` on partition-final6 and top-eco5 |
| hold buffers | under 10% of cell area | partition 1.34%, top 5.47% | `make targets` on partition-final6 and top-eco5 |
| skew | at most 100 ps across both levels | **missed**: 345.5 ps at SS, 201.6 ps at FF; the partition alone spreads 104.1 ps at SS | `make clock-record` on top-signoff6 (run top-flat4), partition-final6 |
| insertion delay | at most 595 ps | **missed** at SS: 718.3 ps at `u_merge.g_receive[3]`'s registers; partition registers and SRAMs within 486.6 ps; 434.0 ps at FF | top-flat4 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.253% VDD, 0.214% VSS; top 2.09% VDD, 1.98% VSS, fed at 333 VDD and 312 VSS bump points | partition-final6, top-signoff6 |
| global route | no overflow | partition 0; top 303 edges on M6 and M7 left to the detailed router | partition-final6 build, top-route6 |
| detailed route | no violation | partition 0; top 0 (26.5 min at 12 threads; the ECO routes the whole top again in 24.3 min) | partition-final6 build, top-route6, top-eco5 |
| timing at sign-off | setup and hold closed, every mode and corner | top setup +45.0 ps (SS), **hold -43.9 ps (SS), -20.0 ps (TT), -19.8 ps (FF)**; partition setup +133.7 ps, hold +0.4 ps (FF) | top-signoff6, partition-final6 |
| flat timing at SS and FF | setup and hold closed | setup +57.4 ps (SS); **hold -42.7 ps (SS), -19.8 ps (FF)**, in both modes | `make flat-timing` on top-signoff6 (run top-flat4) |
| slew | at most 320 ps (data), 60 ps (clock at TT) | partition passes (305.8 ps); top **39 data pins over** at SS (worst 1.293 ns, ECO repeaters across `u_part0`); clock pins pass (52.8 ps) | partition-final6, top-signoff6 |
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS; 43.4 mW; gate-level simulation 24 of 24 runs | partition-final6 |
| top at sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 26 groups pass; slack fails on hold; electrical open on slew, listed in `signoff/pending`; 217.4 mW | top-signoff6 |
| four-state reset check | no control output unknown after reset | passes; fails without a reset | `make xcheck` on 61c571e |

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The RTL is frozen (see the specification, section "RTL freeze").

## Open items

In the order we expect to take them:

- Hold, insertion and skew at `u_merge.g_receive[3]`. The receiver's registers were placed in two groups, on either side of the output staging SRAMs. Its clock gate (ICGx1, kept out of resizing) drives a root buffer 38 um away, and most of the tree's last buffers drive registers back across that gap. Those registers are clocked up to 766.8 ps after the `clk` port at SS. Data from `u_part3` arrives before that, so hold misses by 43.9 ps. The next build needs the receive gates' registers kept together, or a buffer beside each gate before the tree is built. It also needs hold repaired on the routed parasitics after the ECO's route.
- Slew: 39 pins of the routed top over 320 ps at SS (51 in top-signoff5). The worst are repeaters that the ECO planned over `u_part0` on links from the west edge. With no row under them, the legaliser moved them to the die's edge and the channel, leaving 152 um for one driver. Such links need their repeaters placed in the channels at each end, and a route kept on M6 and M7 over the partition.
- Partition hold margin: in flat timing at FF, 10 hold misses lie inside the partitions (-0.00 to -4.96 ps), led by lane 4's `default_next[2]` in all four instances, the partition's worst hold path alone (+0.36 ps at FF). The partition needs hold repaired with more than the 3.3 to 5.3 ps by which flat timing reads that path worse than the block alone (run top-flat4).
- Skew over both levels: the partition alone spreads 104.1 ps at SS, over the 100 ps that both levels together may take.
- The top's link registers hang on the local tree in the centre, not on the trunk branches as planned.
- The trunk's arms to the outer partitions ran on M4 along the north edge in top-eco4, not on M6 and M7; not measured on the rebuilt top. The trunk takes three times the minimum width, since the deck forbids the planned double width on M6 and M7.
- The top's die is 746.9 x 130 um, wider than the planned 680 um, because the partition came out 145 um wide at 54% and the top's logic needed a 130 um centre.
- A second ECO pass on the routed top stopped at once with EST-0104 (trial top-eco-trial7); the ECO runs once.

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
| `make partition-cts`, `-grt`, `-route`, `-eco`, `-final`, `make partition-views` | partition back end and its hand-off views (abstract, Liberty a corner, GDS); the ECO stage swaps the driver of any pin over the slew limit to a faster threshold flavour on extracted parasitics |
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
