# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

**Main is not signed off.** Its RTL carries four repairs of the top level (commits b7e11e2, 178a9c9, bdc89b9 and c0de6eb, below). Their first complete layout, run main-full9 (`make signoff` at commit 7bc8c7e), gives SIGNOFF PASS for `dpa_partition` and SIGNOFF FAIL for `dpa_top`, on clock port skew and on slew and capacitance, and the clock record fails on skew. Flat timing and the project's other checks pass. Every failing figure of the top traces to one net of the register tree that the first ECO step lengthened (below). Release 1.0 (commit 1fc7f15) is not signed off either, and its notes are in `doc/release.rst`.

![Top level after routing](doc/images/dpa_top.png)

The top level after detailed routing, the three ECO steps and the final stage (run main-full9, commit 7bc8c7e): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink.

## Status

### RTL and testbench

The RTL is frozen (see the specification, section "RTL freeze"). After the freeze it has the partition's reset fix of commit 5db74b4, the simulation-only latency check in the top, and four repairs of the top, each with a bench run that fails on the RTL before it (record `runs/rtl-repair.rst`, design review S17 to S19 and S21):

- b7e11e2: a reset of one cycle now resets the top and the partitions at the same edge. Before, the top took the partitions' pre-reset credit pulses and up-link words, offered stale chunks and could hang.
- 178a9c9: each dealer holds a read request for each input SRAM. Before, 48 streams started together settled at 21.9 bytes a cycle.
- bdc89b9: `in_slot_free` falls for every stream of a slot while a beat for that slot, or an assign, still waits in the input.
- c0de6eb: a data beat taken right behind an assign of its own stream lowers the flags of its new slot while the assign still waits in the input. Before, it lowered those of its stream's old slot.

| check | limit | result | run |
|---|---|---|---|
| bench | every run passes | 15 of 15 items at both levels | sign-off of run main-full9 at 7bc8c7e |
| throughput, workload run | at least 24 bytes a cycle | 24.00 | `make bench` at c0de6eb |
| field latency without backpressure | at most 9 cycles from the packed word filling | 3 cycles at worst over 51,169 words | `make bench` at 01dc26a |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off coverage runs at 993f9ff |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 18 of 20; partition 30 of 30 and 20 of 20 | integration check (`make ci`) at 826b0d2 |
| four-state reset check | no control output unknown after reset | passes from cycle 3 | `make xcheck` in the integration check at 826b0d2 |

The top's three surviving mutants are described in `doc/verification.rst` (section "Mutants"), with the bench's known weaknesses.

### Layout

Run main-full9 is the first complete layout of the four repairs: the top from synthesis to global route at commit 21bb869 (the RTL of c0de6eb), its route stage at 2370887, and `make signoff` from the first ECO step on at 7bc8c7e, with the partition build and views of run main-full8 (same partition RTL and flow, same digests). Record `runs/rtl-repair.rst`, rows in `runs/runs.csv` and `runs/signoff.csv`, excerpts `runs/excerpts/main-full9-*`.

| target | limit | main-full9 |
|---|---|---|
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks); setup +129.4 ps (SS), hold +9.2 ps (FF); 43.4 mW |
| top at sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on clocks and electrical; the other 26 groups pass (DRC, LVS, gatesim 24 of 24, bench 15 of 15); 219 mW |
| top slack | setup and hold closed, every mode and corner | setup +6.2 ps (SS); hold +12.2 ps (SS), +17.1 ps (TT), +0.2 ps (FF) |
| clock port skew (sign-off) | at most 58.8 ps from the mean | **153.8 ps at SS**, 65 of 1,168 port registers over |
| slew | at most 320 ps (data) | **76 top pins over at SS** (63 at TT, 60 at FF), worst 784 ps at `wire2185/A`; partition passes |
| capacitance | kit limits | **3 top pins over**, worst `hold9205/Y` 32.8 fF (limit 23.04 fF) |
| flat timing, SS and FF | setup and hold closed | passes in both modes: setup +1.3 ps (SS), hold +9.5 ps (SS), +0.2 ps (FF) |
| insertion delay | at most 595 ps | 574.2 ps (SS), 395.8 ps (FF) |
| skew, both levels | at most 100 ps | **212.9 ps (SS), 180.4 ps (FF)** |
| static IR drop | 0.5% partition, 2.5% top | top 2.09%, fed at the bump points of `signoff/dpa_top.bumps.toml`; partition passes |
| detailed route | no violation | route stage 1 violation after its 40 passes (the ECO routes everything again); 0 after each ECO step's route; sign-off DRC passes |
| scan chains | at most 800 flops, none across a partition edge | 69 chains flushed through the routed top, 0 mismatches |
| hold buffers | under 10% of cell area | top 4.70% |
| SLVT share | at most 35% of cells | top 11.6% |
| plain channels | at most 12 um | 11.79 um and 11.79 um |
| clock gate spread | every gate within 70 um of its registers | 191 gates, farthest register 43.1 um |
| four-state reset check | no control output unknown after reset | passes |

The failures have one cause. The first ECO step gave a clock gate copy of `u_merge.g_receive[3]` a copy of its driver, fed from that driver's input net `delaynet_18_clk`, which also feeds ten other buffers of the register tree. The step's route, which since commit 9b00817 types changed clock nets below the trunk as signals, laid that net 246 um long with 129 um on M5 (210 um on M6 and M7 before). The clock then takes 174 ps at SS from the output of `delaybuf_18_clk` to that of `clkbuf_leaf_22_clk`, so `u_merge.g_receive[3]` and the `u_merge.out_data` registers behind `clkbuf_leaf_22_clk` are clocked about 150 ps late. That gives the port skew and the clock record's skew; the second ECO step's hold repair of the paths into `g_receive[3]` put hold buffers 150 um from their loads over `u_part2`, which gives most of the slew and all three capacitance misses (excerpt `runs/excerpts/main-full9-eco-delaynet18.txt`). In main-full8, with changed clock nets held to M6 and M7, the same kind of copy made a 380 um detour instead.

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The partition has 32,126 logic cells in its first synthesis (run partition-p1) against about 27,000, and the top had 24,535 own cells in its first synthesis (run top-p1) against about 14,000. The repaired top has 28,798 cells in synthesis (run main-full9).

## Open items

- Clock slew repair in the first ECO step (the cause of the top's failures in main-full9, above): the step copies a clock driver and feeds the copy from the driver's input net, which lengthens a net of the register tree and moves every leaf on it. Routed as a signal (commit 9b00817) that net went onto M5 and M4 in main-full9; held to M6 and M7, it detoured in main-full8. The repair needs to leave the tree's nets as the route stage laid them; no such change has been tried. A change to that step reruns the top from the first ECO step, about three hours with sign-off on this machine.
- Slew at the top (the row in `signoff/pending`): 76 pins over the limit at SS in main-full9. Besides the pins that follow from the clock net above, 14 are repeaters near x 161 um at the ends of links over `u_part1`, as in main-full6, whose repeater pitch the routed wire does not bear. No repair follows the last route.
- The route stage's detailed route ends with one violation after its 40 passes: an M3 spacing of 1 nm between a clock leaf wire and a supply via-stack pad at x 320 um, y 105 um, in the crowded rows north of the input SRAMs. The first ECO step routes every net again, and its route and the second step's were clean after 33 passes each. Whether placement room there would let the router finish was not tried.
- The DRT-1231 pins (`u_assign.g_entry[59].entry_code[3]$_DFF_P_/SE` in main-full4, `u_distributor.g_dealer[3].second_data[87]$_DFF_P_/SE` in trial route-cleanup1) stop only routes of part of the nets, which no step runs. Why they have no access point is not traced.
- Build time: in main-full9 the top's route stage took 1 h 06 min, the first ECO step 1 h 31 min, the second 1 h 12 min, and the top's sign-off 25 minutes at 8 threads; its global-route stage took 53 minutes, of which `repair_design` took 31 minutes on one thread (20 s at placement), which is not traced. The plan is five hours for a build from empty; one whole build on this machine has not been timed.
- Verification: the top's mutant `first_sram` stuck at 0 survives, because it changes only the order of a dealer's two waiting requests, which the specification leaves free. The throughput figure is compared after rounding to two decimals, and no run offers a paced beat at the first cycle that host rule 4 allows (`doc/verification.rst`, section "Weaknesses").

The trial scripts in `flow/top/trials` are not part of the build. `clock_pins.tcl` last ran at commit 0bd8354 (run main-full6), `hold_margin.tcl` at 32692a5 (run main-full3) and `pin_access.tcl` at 3d4beff (run main-full4), each on the databases that its run record names. `clock_gate_balance.tcl` is the first ECO step's gate balance, which last ran in that step at commit 67e0d55 (run main-full8), and `gate_groups.tcl` and `balance_estimate.tcl` ran at 826b0d2 on main-full8's databases. `route_cleanup.tcl` ran once at 2370887 on main-full8's route stage (trial route-cleanup1), and `clock_path.tcl` at 7bc8c7e on main-full9's databases.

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
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and records |
