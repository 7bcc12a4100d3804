# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

![Top level after routing](doc/images/dpa_top.png)

The top level after detailed routing, the three ECO steps and the final stage (run top-signoff9, commit 6d28c0e): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink. The top's flops and clock gates stay in the centre, each gate beside its registers, and the channels and edges hold repeaters, port buffers and the trunk's taps.

## Status

The design is **not signed off**. The figures below come from `make signoff` at commit 6d28c0e, run as one command on the build folder of the previous build, so that only the stages whose inputs had changed ran again: the partition's ECO, final stage and views (the ECO wrote the same database to the byte), and the top from its second ECO step. The command took 54 minutes and failed at its end on flat timing and the clock record, as listed below. A row that names another run says so. `make signoff` has not yet been run from an empty build folder at these commits, so its wall time from scratch is not measured.

- `dpa_partition` gives **SIGNOFF PASS** (28 checks, run partition-signoff9): setup +133.7 ps at SS, hold +3.3 ps at FF.
- `dpa_top` gives **SIGNOFF OPEN** (run top-signoff9): 28 groups pass, among them slack (setup +53.8 ps at SS, hold +13.0 ps at SS and +7.2 ps at FF), drc, lvs, equivalence, mutants, gate-level simulation (24 of 24), clocks, IR drop and routing. Only the slew row of `signoff/pending` stays open: 21 pins over the limit at SS, worst 486 ps (37 pins, worst 688 ps, in top-signoff7).
- Flat timing passes setup and hold at SS in both modes, and every path into and out of each partition at FF. It misses hold at FF by 2.0 ps at 7 endpoints inside the partitions (run top-flat7). The clock record passes insertion (526.9 ps at SS) and misses skew (156.8 ps at SS and 114.4 ps at FF against 100 ps).
- The top's ECO now runs in three steps: repair and route on the routed top, repair of slew and hold on that step's extraction in a session of its own, and threshold swaps for the pins still over the slew limit. The hold round that stopped on EST-0104 is gone (run record "Top ECO on the routed parasitics").
- A trial of the partition's post-tree step brought the routed partition's skew from 104.1 ps to 57.7 ps at SS (run record "Partition clock tree"). That change, and a 13 ps hold margin in the partition's ECO (8 ps before), are committed after the closing build. `make` therefore rebuilds the partition from its tree step and the top from synthesis, and no figure in this README comes from either change yet.
- A field reaches the output port at most 3 cycles after its packed word fills, in every bench run without backpressure (35,249 words, bound 9), by the simulation-only check in the top RTL (Verification, section "Output latency").

Each row names the run (in `runs/`) that gave its figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at least 24 bytes a cycle | 24.00 at both levels | top-signoff9 and partition-signoff9 |
| field latency without backpressure | at most 9 cycles from the packed word filling | 3 cycles at worst over 35,249 words in the 12 bench runs | top bench at commit 0d7f853, Verification |
| bench runs | every run passes | 12 of 12 runs at the top; partition passes | top-signoff9, partition-signoff9 |
| mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 (1 proved equivalent) and 19 of 20; the survivors are ones that no input reaches (Verification, section "Mutants"); partition 30 of 30 and 20 of 20 | top-signoff9, partition-signoff9 |
| coverage | 90% of lines and branches | top 100% of 773 lines and 309 branches; partition 100% of 330 lines and 160 branches | top-signoff9, partition-signoff9 |
| partition cells | about 27,000 (estimate) | 32,126 logic cells, 34,727 in all, at `LANES` = 6, in the first synthesis; 34,863 in synthesis now | partition-p3 synthesis, partition-signoff9 |
| top's own cells | about 14,000 (estimate) | 24,535 | top-p1 synthesis, top-signoff9 |
| partition outline | 54% starting utilization, die at most 18,362 um2 | die 145.314 x 126.360 um (18,362 um2), core 140.994 x 122.040 um | partition-signoff9 |
| top outline | die at most 97,092 um2 | 746.856 x 130.0 um (97,091 um2) | top-signoff9 |
| plain channels | at most 12 um | 11.79 um and 11.79 um | `make targets` in the closing run |
| clock gate spread | every gate within 70 um of its registers, no macro between | partition 159 gates, farthest 62.7 um; top 145 gates, farthest 66.8 um | `make gate-spread-check` in the closing run |
| scan chains | at most 800 flops, none across a partition edge | partition 15 chains, longest 665; top's own 9, longest 674; all 69 flushed through the routed top, 0 mismatches in 1,469,248 flop values | `make partition-scan-check` and `make top-scan-check` in the closing run |
| SLVT share | at most 35% of cells | partition 20.1%, top 8.5% | `make targets` in the closing run |
| hold buffers | under 10% of cell area | partition 1.34%, top 5.76% | `make targets` in the closing run |
| skew | at most 100 ps across both levels | **missed**: 156.8 ps at SS, 114.4 ps at FF; the partition alone spreads 104.1 ps at SS and the top's own registers 120.6 ps | `make clock-record` (run top-flat7), partition-signoff9 |
| insertion delay | at most 595 ps | 526.9 ps at SS, 345.4 ps at FF | top-flat7 |
| static IR drop | 0.5% partition, 2.5% top | partition 0.253% VDD; top 2.09% VDD, fed at 333 VDD and 312 VSS bump points | partition-signoff9, top-signoff9 |
| global route | no overflow | partition 0; top 272 edges on M6 and M7 left to the detailed router | closing build (route stage at commit 11bb9ed) |
| detailed route | no violation | partition 0; top 0 after the route and after each of the ECO's two routes | closing run |
| timing at sign-off | setup and hold closed, every mode and corner | top setup +53.8 ps (SS), hold +13.0 ps (SS), +15.9 ps (TT), +7.2 ps (FF); partition setup +133.7 ps, hold +3.3 ps (FF) | top-signoff9, partition-signoff9 |
| flat timing at SS and FF | setup and hold closed | setup +59.0 ps (SS); hold +13.3 ps (SS); **hold -2.0 ps (FF) at 7 endpoints inside the partitions**, in both modes | `make flat-timing` (run top-flat7) |
| slew | at most 320 ps (data), 60 ps (clock at TT) | partition passes; top **21 data pins over** at SS (worst 486 ps, ends of links that detour); clock pins pass (37.5 ps at TT) | partition-signoff9, top-signoff9 |
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS; 43.4 mW; gate-level simulation 24 of 24 runs | partition-signoff9 |
| top at sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 groups pass; electrical open on its row in `signoff/pending`; 217.9 mW | top-signoff9 |
| four-state reset check | no control output unknown after reset | passes; fails without a reset | `make xcheck` in the closing run |

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The RTL is frozen (see the specification, section "RTL freeze"), with two changes after it: the partition's reset fix of commit 5db74b4 and the simulation-only latency check in the top RTL.

## Open items

In the order we expect to take them:

- Skew over both levels: 156.8 ps at SS. The partition's post-tree change (committed, not yet built through the top) takes the partition to about 58 ps. The top's own registers then set the spread (406.3 to 526.9 ps at SS, the latest in `u_ingress`), so the top's local tree needs the same reading.
- Hold inside the partitions in flat timing at FF: 7 endpoints at -0.21 to -2.05 ps. The partition's ECO judged its 8 ps margin on the flow's extraction, where sign-off reads 4.9 ps less. The margin is now 13 ps (committed, not yet built), and the gap between the two extractions is not traced.
- The partition's Liberty views leave the derate out of their input hold times, so the top read the worst link into a partition 23.4 ps more optimistic than flat timing (run top-flat6). The top's ECO covers this with extra hold uncertainty at the partitions' clock pins, and views with the derated checks would be the proper fix.
- Slew: 21 pins over 320 ps at SS (worst 486 ps). They end links that the router took far from the straight line, in the centre and along the partitions' north edge (net8809: 277 um for pins 54 um apart). They need more routing room there.
- The trunk's arms to the partitions' clock pins run on M4 along the north edge already at the flow's route stage (76.7 um of M4 on `clk_tap_east_1`), not on M6 and M7.
- The top's link registers hang on the local tree in the centre, not on the trunk branches as planned.
- `make signoff` from an empty build folder has not been timed at these commits, and no release has been made.

The project's own open items and the sign-off checks that still fail are listed in `signoff/pending`. Hand-off views (`make handoff`) are written from the closing build.

## Building

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and ImageMagick for the pictures, Python 3, and the machine's `signoff` command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` (`.ci/run`) | the test command: lock, design, bench and mutants at both levels, the partition and the top through placement, the floorplan, placed-database and clock gate checks, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on the partition beside the top's build and then on the top, then the project's own checks; fails at the end if any step failed |
| `make handoff` | the hand-off views of the built databases under `build/handoff`, with a manifest of checksums |
| `make gate-spread-check` | every clock gate within 70 um of its registers, with no macro between, on the placed database of each level |
| `make bench` | lock, design and bench at both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make partition-timing`, `make partition-check` | partition flow to placement, placed timing at SS and FF, floorplan check |
| `make partition-cts`, `-grt`, `-route`, `-eco`, `-final`, `make partition-views` | partition back end and its hand-off views (abstract, Liberty a corner, GDS); the ECO stage swaps the driver of any pin over the slew limit to a faster threshold flavour, and a cell on each path under an 8 ps hold margin to a slower one, on extracted parasitics |
| `make top-synth`, `-place`, `-cts`, `-grt`, `-route`, `-final` | top flow on the partition's views |
| `make top-eco`, `-eco-hold`, `-eco-swap` | the scripted ECO on the routed top in three steps: clock slew, slew, capacitance and hold repaired on extracted parasitics with the whole top routed again; slew and hold repaired once more on that extraction in a session of its own, routed again; faster drivers for the pins still over the slew limit. Its database becomes the route stage's result, which `make top-final` reads |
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
