# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

![Top level after routing](doc/images/dpa_top.png)

The top level after detailed routing and the final stage (run top-final1): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink, in the centre and the pair channels.

## Status

The design is **not signed off**. `dpa_partition` is routed to GDS and its whole `signoff` run gives SIGNOFF PASS (run partition-final3 at commit a62cdf1, 27 checks; repeated at commit fc33399 with 28 checks, `build/signoff/dpa_partition`). The top is rebuilt on the routed partition's views, with its own nine scan chains stitched, and routed to GDS (runs top-grt8, top-route1 and top-final1 on the flow of commit f0fb028), but it misses hold on the up-links of `u_part2` and `u_part3` and the slew limits, and a partial sign-off run of it fails (run top-signoff1). Flat timing ran on the flow's own extraction only. Each row names the run (in `runs/`) and commit that gave its figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at least 24 bytes a cycle | 24.00 | `signoff --only lock,design,bench`, both levels, 8e0241f |
| bench runs | every run passes | 12 of 12 at both levels | `signoff --only lock,design,bench,mutants`, both levels, 78fd79b |
| mutants | 26 of 30 and 14 of 20 caught | partition 30 and 20, top 28 and 19; the 3 survivors are unreachable | same |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage`, both levels, 78fd79b |
| partition cells | about 27,000 (estimate) | 32,126 logic cells, 34,727 in all, at `LANES` = 6 | partition-p3 synthesis |
| top's own cells | about 14,000 (estimate) | 24,535 | top-p1 synthesis |
| partition starting utilization | 54% | 54.0% (first synthesis), 64.9% final | partition-p1, partition-final1 |
| plain channels | at most 12 um | 11.79 um and 11.79 um | `make targets`, top-grt8 |
| scan chains | at most 800 flops, none across a partition edge | partition 15 chains, longest 665; top's own 9, longest 674; all 69 flushed through the routed top, 0 mismatches in 51,583 bits | `make partition-scan-check` on partition-final1; `scripts/scan_shift.py` on top-final1 |
| SLVT share | at most 35% of cells | partition 19.5%, top 9.0% | partition-final1, top-grt8 |
| hold buffers | under 10% of cell area | partition 2.1%, top 5.64% | partition-final1, top-grt8 |
| skew | at most 100 ps across both levels | **missed**: the partition alone spreads 106.8 ps at SS, the top's own registers 238.5 ps (link registers in the channels) | partition-final3, top-signoff1 |
| insertion delay | at most 595 ps | **missed**: 685.3 ps at a top link register in a channel; partition registers up to 501.6 ps, top registers 492.4 ps mean, partition clock pins 139.6 to 156.0 ps, at SS | `scripts/clock_record_flat.tcl` on top-final1 (flow's extraction) |
| static IR drop | 0.5% partition, 2.5% top | partition passes sign-off's `ir`; top 2.10% at the bump points | partition-final3, top-signoff1 |
| global route | no overflow | partition 0; top 60 edges of capacity 0 left to the detailed router | partition-grt1, top-grt8 |
| detailed route | no violation | partition 0; top 2 (M4 spacing where the stacked staging SRAMs abut) | partition-route1, top-route1 |
| timing after global route | setup and hold closed | top +32.5 ps setup at SS, **-8.9 ps** hold at FF on partition-to-top up-link registers | top-grt8 |
| slew | at most 320 ps (data), 60 ps (clock) | partition passes sign-off; top **530 data pins over** at SS, worst 667 ps, and 41 clock pins over, worst 274 ps | partition-final3, top-signoff1 |
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS; setup +133.5 ps, hold +1.6 ps (FF), 43.4 mW, gate-level simulation 24 of 24 runs | partition-final3 |
| top at sign-off | SIGNOFF PASS | **SIGNOFF FAIL** in a partial run (11 groups pass; routing, slack, clocks and electrical fail; benches, equivalence, drc and lvs left out) | top-signoff1 on top-final1 |
| flat timing at SS and FF | setup and hold closed | **missed**, func mode on the flow's extraction: SS setup -7.4 ps (1 path into `u_part3`), hold -22.5 ps at SS and -22.2 ps at FF (30 endpoints, up-links of `u_part2` and `u_part3`) | `scripts/flat_timing.tcl` on top-final1 |
| four-state reset check | no control output unknown after reset | passes; fails without a reset | `make xcheck`, 39aceb8 |

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The RTL is frozen (see the specification, section "RTL freeze").

## Open items

In the order we expect to take them:

- The top's register tree is balanced to a trunk estimate without its double-width rule, so the routed trunk reaches the partitions about 50 ps earlier than planned and their registers run about 65 ps ahead of the top's (top-final1). The balancing has to see the routed trunk.
- Global routing again with the trunk's rule restored before the repair (committed, not yet run), which gave +20.4 ps in place of -8.9 ps on the worst up-link at FF when read again. Then detailed routing, a scripted hold and slew ECO on the routed database for what remains, and the top's whole sign-off run, with the flat timing and the clock record on its outputs.
- The top's link registers hang on the local tree, not on the trunk branches as planned; one in a channel is clocked at 730 ps (flow report of top-final1), over the 595 ps insertion limit.
- Slew: 530 pins of the routed top over 320 ps, on link and ingress nets that detailed routing made longer than the global route.
- The stacked staging SRAMs abut, which leaves two M4 spacing violations at their seam; they need a gap of a row or two.
- Skew: the partition alone spreads 106.8 ps at SS, over the 100 ps that both levels together may take.
- The trunk is not held on M6 and M7: the global router's guides put its branch and tap nets on M2 to M5 (run top-grt8).
- The top's die is 746.9 x 130 um, wider than the planned 680 um, because the partition came out 145 um wide at 54% and the top's logic needed a 130 um centre.

The project's own open items are listed in `signoff/pending`.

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
| `make xcheck`, `make targets`, `make partition-scan-inputs`, `make partition-scan-check`, `make top-scan-check` | four-state reset check, hold-buffer area, SLVT share and channels, the scan-input proof, scan shift of the partition and of the whole top |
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
