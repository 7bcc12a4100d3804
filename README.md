# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

**Main is not signed off.** Its RTL carries four repairs of the top level (commits b7e11e2, 178a9c9, bdc89b9 and c0de6eb, below) that have not yet been through a complete layout. The last complete build, run main-full6, is of the RTL before them. There `dpa_partition` gives SIGNOFF PASS, and `dpa_top` gives SIGNOFF OPEN on one group, electrical, with 24 data pins over the 320 ps slew limit at SS. Flat timing, the clock record and the project's own checks pass on that build. Release 1.0 (commit 1fc7f15) is not signed off either, and its notes are in `doc/release.rst`.

![Top level after routing](doc/images/dpa_top.png)

The top level after detailed routing, the three ECO steps and the final stage (run main-full6, RTL before the repairs): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink.

## Status

### RTL and testbench

The RTL is frozen (see the specification, section "RTL freeze"). After the freeze it has the partition's reset fix of commit 5db74b4, the simulation-only latency check in the top, and four repairs of the top, each with a bench run that fails on the RTL before it (record `runs/rtl-repair.rst`, design review S17 to S19 and S21):

- b7e11e2: a reset of one cycle now resets the top and the partitions at the same edge. Before, the top took the partitions' pre-reset credit pulses and up-link words, offered stale chunks and could hang.
- 178a9c9: each dealer holds a read request for each input SRAM. Before, 48 streams started together settled at 21.9 bytes a cycle.
- bdc89b9: `in_slot_free` falls for every stream of a slot while a beat for that slot, or an assign, still waits in the input.
- c0de6eb: a data beat taken right behind an assign of its own stream lowers the flags of its new slot while the assign still waits in the input. Before, it lowered those of its stream's old slot.

| check | limit | result | run |
|---|---|---|---|
| bench runs | every run passes | 12 of 12 at both levels | `make bench` at c0de6eb |
| throughput, workload run | at least 24 bytes a cycle | 24.00 | `make bench` at c0de6eb |
| field latency without backpressure | at most 9 cycles from the packed word filling | 3 cycles at worst over 51,169 words | `make bench` at 01dc26a |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off coverage runs at 993f9ff |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 18 of 20; partition 30 of 30 and 20 of 20 | integration check (`make ci`) at 826b0d2 |
| four-state reset check | no control output unknown after reset | passes from cycle 3 | `make xcheck` in the integration check at 826b0d2 |

The top's three surviving mutants are described in `doc/verification.rst` (section "Mutants"), with the bench's known weaknesses.

### Layout

The repaired RTL has no complete layout yet (record `runs/rtl-repair.rst`, rows in `runs/runs.csv`):

- `dpa_partition`: SIGNOFF PASS at commit 286612e (setup +129.4 ps at SS, hold +9.2 ps at FF, 43.4 mW), as in main-full6, since its RTL and flow are unchanged.
- Run main-full7 (commit 993f9ff, three repairs): the post-placement hook drew 936 registers towards their clock gates and piled them along the staging SRAMs' pin edges (design review S20). The detailed route took 43 passes and 2 h 01 min, and the routed top read **setup -80.4 ps** at SS. Since commit 5ff9cb5 the hook clones a clock gate whose registers spread too far for one gate.
- Run main-full8 (commit 5ff9cb5, three repairs): 193 gates, a detailed route without violations in 12 passes and 45 minutes, and a routed top at setup +25.7 ps and hold +13.8 ps at SS, hold +4.0 ps at FF, with 326 pins over the slew limit at SS (`runs/excerpts/main-full8-top-route.txt`, picture `runs/excerpts/main-full8-top-route.png`). Its first ECO step failed twice:
  - at 67e0d55 the step's clock gate balance moved 73 gates, whose groups ended up to 52.5 ps off their plans once routed, and the step read **setup -376.3 ps** and **hold -27.0 ps**. Since commit 5d0e0e1 the step leaves the gate groups as routed (`runs/excerpts/main-full8-eco-gate-groups.txt`);
  - at 5d0e0e1 a clock slew copy changed `delaynet_3_clk`, whose detailed route came out at 380 um of M6 and M7 (140 um before), and the step read **setup -116.4 ps** and **hold -188.8 ps** (`runs/excerpts/main-full8-eco-5d0e0e1.txt`). Since commit 9b00817 changed clock nets below the trunk are routed on every layer. That change has not yet been through a first ECO step.
- Run main-full9 (commit c0de6eb with the ECO of 9b00817, all four repairs, build folder kept outside the repository) reached global route at setup +37.5 ps, hold +10.5 ps at SS and +3.8 ps at FF, with 431 overflowing edges, 423 of them on M6 and M7. Its detailed route came down to one M3 spacing violation after about 33 passes, then stalled on it: one later pass ran for about 100 minutes, and the route had not ended after 4 h 08 min, when the run was stopped.

The ECO steps, the top's sign-off, flat timing, the clock record and the project's checks on a routed top have not run on the repaired RTL.

Figures of the last complete build, run main-full6 (`make signoff` resumed on run main-full5's build folder at commit e7adfa5, RTL and flow as at 3d4beff except for the top's second ECO step of 740c5b6; record `runs/top-hold-margin.rst`, rows in `runs/runs.csv`, excerpts `runs/excerpts/main-full6-*`). They are of the RTL before the three repairs.

| target | limit | main-full6 |
|---|---|---|
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks); setup +129.4 ps (SS), hold +9.2 ps (FF); 43.4 mW |
| top at sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, electrical; the other 27 groups pass (DRC, LVS, gatesim 24 of 24); 217.7 mW |
| top slack | setup and hold closed, every mode and corner | setup +63.2 ps (SS); hold +23.8 ps (SS), +15.7 ps (TT), +6.1 ps (FF) |
| slew | at most 320 ps (data) | **24 top pins over at SS** (14 at TT and FF), worst 681 ps at `wire8358/A`; partition passes |
| capacitance | kit limits | no pin over |
| flat timing, SS and FF | setup and hold closed | passes in both modes: setup +74.4 ps (SS), hold +17.9 ps (SS), +6.1 ps (FF) |
| insertion delay | at most 595 ps | 441.8 ps (SS), 316.4 ps (FF) |
| skew, both levels | at most 100 ps | 66.2 ps (SS), 89.0 ps (FF) |
| static IR drop | 0.5% partition, 2.5% top | top 2.09%, fed at the bump points of `signoff/dpa_top.bumps.toml`; partition passes |
| detailed route | no violation | 0 at both levels, after the route and each of the top ECO's routes |
| scan chains | at most 800 flops, none across a partition edge | 69 chains flushed through the routed top, 0 mismatches |
| hold buffers | under 10% of cell area | top 5.27% |
| SLVT share | at most 35% of cells | top 8.6% |
| plain channels | at most 12 um | 11.79 um and 11.79 um |
| clock gate spread | every gate within 70 um of its registers | farthest register 67.2 um |
| four-state reset check | no control output unknown after reset | passes |

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The partition has 32,126 logic cells in its first synthesis (run partition-p1) against about 27,000, and the top had 24,535 own cells in its first synthesis (run top-p1) against about 14,000. The repaired top has 29,177 cells in synthesis (run main-full7).

## Open items

- Layout of the repaired RTL: run main-full9 must finish its detailed route, whose last violation the router did not clear, and go on through the three ECO steps, sign-off of both levels, flat timing, the clock record and the project's own checks (`make signoff` in its build folder resumes there). The first ECO step's handling of changed clock nets (commit 9b00817) is unproven.
- Slew at the top (the row in `signoff/pending`): 24 pins over the limit at SS in main-full6, all but two at repeater inputs. Four stand in the centre of the top at the ends of wires that the router took far from the straight line, and four in the channel between `u_part0` and `u_part1` at the ends of links over `u_part1` whose repeaters are 160 to 167 um apart. Each of the top ECO's first two steps routes every signal net again and lays new detours, and no repair follows the last route, so the misses need routing room in the centre and a repeater pitch that the links' routed wire bears.
- FF skew margin: 11.0 ps in main-full6, of which 7 to 8 ps is the lag of `u_part2`'s and `u_part3`'s clock pins. It was traced to the east trunk branch leaving M6 in the north strip. Commit 1cd2b58 gives both trunk branches M6 and M7 guides in each ECO step and has not yet been through a complete build.
- The DRT-1231 pin (`u_assign.g_entry[59].entry_code[3]$_DFF_P_/SE`, north of the staging SRAMs) stops only routes of the changed nets, which no step runs. Why it has no access point is not traced.
- Build time: one `make signoff` from an empty build folder was estimated at about 10 h 13 min on the machines of runs main-full3 to main-full6 from their stage times, against the plan's five hours. On the machine of run main-full7 the partition and its views took 1 h 28 min and the top's global-route stage 1 h 09 min, of which `repair_design` alone took 34 minutes on one thread (20 s at placement; 32 minutes in main-full8); why repair costs so much more there is not traced. The top's detailed route took 2 h 01 min in main-full7 and 45 minutes in main-full8, and had not ended after 4 h 08 min in main-full9. The whole build's time on this machine is not yet measured.
- Verification: the top's mutant `first_sram` stuck at 0 survives, because it changes only the order of a dealer's two waiting requests, which the specification leaves free. The throughput figure is compared after rounding to two decimals, and no run offers a paced beat at the first cycle that host rule 4 allows (`doc/verification.rst`, section "Weaknesses").

The trial scripts in `flow/top/trials` are not part of the build. `clock_pins.tcl` last ran at commit 0bd8354 (run main-full6), `hold_margin.tcl` at 32692a5 (run main-full3) and `pin_access.tcl` at 3d4beff (run main-full4), each on the databases that its run record names. `clock_gate_balance.tcl` is the first ECO step's gate balance, which last ran in that step at commit 67e0d55 (run main-full8), and `gate_groups.tcl` and `balance_estimate.tcl` ran at 826b0d2 on main-full8's databases.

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
