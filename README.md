# Ampthill-DPA

Ampthill-DPA is the raw-data parse and decode engine of an analytics accelerator, in ASAP7 at 850 MHz (1176 ps at SS, 0.63 V, 100 C). Host data arrives as 512-bit beats, is staged in two input SRAMs and dealt in 128-bit segments to four copies of one hardened partition. Each partition runs six lanes, and each lane interleaves two streams (CSV, JSON or compressed blocks) through a two-cycle transition loop on its own 256x64 table SRAM, retiring one state transition per cycle. Field chunks come back packed in 128-bit words and leave through two output SRAMs as 512-bit beats. At 8-bit symbols the engine takes 24 bytes per cycle (20.4 GB/s).

**Neither release 1.0 nor main is signed off.** In release 1.0, `dpa_partition` gives SIGNOFF PASS, and `dpa_top` gives SIGNOFF FAIL at release (SIGNOFF OPEN in `make signoff`) on one group, electrical: 35 data pins over the 320 ps slew limit at SS. The project's clock record misses skew at FF (109.3 ps against 100 ps). Every other check passes. Main's last complete build (run main-full6, one `make signoff` that resumed main-full5's build folder after the top's global route, section "Main after release 1.0") gives `dpa_partition` SIGNOFF PASS, passes the top's slack at every corner, flat timing and the clock record at both corners and the project's own checks, and leaves the top's electrical group open on 24 pins over the slew limit at SS (no capacitance miss). The open items are listed below and in `signoff/pending`.

![Top level after routing](doc/images/dpa_top.png)

The top level of main after detailed routing, the three ECO steps and the final stage (run main-full6): `u_part0` to `u_part3` in blue, the staging SRAMs in the centre, logic cells in green, flops in yellow, buffers and link repeaters in pink. The top's flops and clock gates stay in the centre, each gate beside its registers, and the channels and edges hold repeaters, port buffers and the trunk's taps.

## Status

Release 1.0 is commit 1fc7f15 (tag `v1.0` is the commit that adds its notes to it, with no change to the design or the flow). Every figure in this section and its table comes from run release-1.0: `make signoff` as one command on a clean checkout of 1fc7f15 with an empty build folder, at the Makefile's pinned thread counts, which took 192.8 minutes of wall time (3 h 13 min) and failed at its end on the clock record only, followed by `signoff run --release` at both levels and `make handoff` on the same build. A row that names another run says so.

- `dpa_partition` gives **SIGNOFF PASS** at release (28 checks pass): setup +129.4 ps at SS, hold +9.2 ps at FF, 43.4 mW.
- `dpa_top` gives **SIGNOFF FAIL** at release (28 groups pass, electrical fails; in `make signoff` the same result reads SIGNOFF OPEN, because the slew row of `signoff/pending` is open). Slack passes every mode and corner: setup +53.2 ps at SS, hold +26.2 ps at SS, +16.3 ps at TT and +5.8 ps at FF. 35 data pins are over the slew limit at SS, worst 516 ps at `wire9506/A`.
- Flat timing of both levels together passes setup and hold at SS and FF in both modes (worst hold +5.1 ps at FF, setup +56.0 ps at SS).
- The clock record passes insertion (489.4 ps at SS against 595 ps) and skew at SS (96.6 ps), and misses skew at FF: 109.3 ps against 100 ps, from the top's staging SRAMs at 234.2 ps to `u_part2`'s registers at 343.5 ps.
- The project's own checks pass: scan shift through all 69 chains (0 mismatches in 51,583 bits and 1,469,248 flop values), the scan-input proofs of both levels, the four-state reset check, the targets and the clock gate spread.
- A field reaches the output port at most 3 cycles after its packed word fills, in every bench run without backpressure (35,249 words, bound 9), by the simulation-only check in the top RTL (Verification, section "Output latency"; top bench at commit 0d7f853, and the same bench passes in release-1.0).
- `make handoff` wrote all 27 hand-off views and their manifest from the release build (see doc/integration.rst).

| target | limit | measured | run |
|---|---|---|---|
| throughput, workload run | at least 24 bytes a cycle | 24.00 at both levels | release-1.0 |
| field latency without backpressure | at most 9 cycles from the packed word filling | 3 cycles at worst over 35,249 words in the 12 bench runs | top bench at commit 0d7f853, Verification |
| bench runs | every run passes | 12 of 12 runs at the top; partition passes | release-1.0 |
| mutants | 26 of 30 and 14 of 20 caught | top 28 of 30 (1 proved equivalent) and 19 of 20; the survivors are ones that no input reaches (Verification, section "Mutants"); partition 30 of 30 and 20 of 20 | release-1.0 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | release-1.0 |
| partition cells | about 27,000 (estimate) | 32,126 logic cells, 34,727 in all, at `LANES` = 6, in the first synthesis; 34,863 in synthesis now; 37,379 placed | partition-p3 synthesis, release-1.0 |
| top's own cells | about 14,000 (estimate) | 24,535 in synthesis, 35,432 placed | top-p1 synthesis, release-1.0 |
| partition outline | 54% starting utilization, die at most 18,362 um2 | die 145.314 x 126.360 um (18,362 um2), core 140.994 x 122.040 um | release-1.0 |
| top outline | die at most 97,092 um2 | 746.856 x 130.0 um (97,091 um2) | release-1.0 |
| plain channels | at most 12 um | 11.79 um and 11.79 um | release-1.0 (`make targets`) |
| clock gate spread | every gate within 70 um of its registers, no macro between | top 145 gates, farthest register 67.2 um | release-1.0 (`make gate-spread-check`) |
| scan chains | at most 800 flops, none across a partition edge | partition 15 chains, longest 665; top's own 9, longest 674; all 69 flushed through the routed top, 0 mismatches | release-1.0 (`make partition-scan-check`, `make top-scan-check`) |
| SLVT share | at most 35% of cells | partition 20.2%, top 8.5% | release-1.0 (`make targets`) |
| hold buffers | under 10% of cell area | partition 1.27%, top 5.37% | release-1.0 (`make targets`) |
| skew | at most 100 ps across both levels | 96.6 ps at SS; **109.3 ps at FF, missed**; the partition alone spreads 49.0 ps at SS and 48.0 ps at FF | release-1.0 (`make clock-record`, `make partition-clock-record`) |
| insertion delay | at most 595 ps | 489.4 ps at SS, 343.5 ps at FF | release-1.0 (`make clock-record`) |
| static IR drop | 0.5% partition, 2.5% top | top 2.09% VDD, fed at 333 VDD and 312 VSS bump points; partition passes its 0.5% | release-1.0 |
| global route | no overflow | partition 0; top 227 edges left to the detailed router | release-1.0 |
| detailed route | no violation | 0 at both levels, after the route and after each of the top ECO's routes | release-1.0 |
| timing at sign-off | setup and hold closed, every mode and corner | top setup +53.2 ps (SS), hold +26.2 ps (SS), +16.3 ps (TT), +5.8 ps (FF); partition setup +129.4 ps, hold +9.2 ps (FF) | release-1.0 |
| flat timing at SS and FF | setup and hold closed | passes in both modes: setup +56.0 ps (SS), hold +28.2 ps (SS) and +5.1 ps (FF) | release-1.0 (`make flat-timing`) |
| slew | at most 320 ps (data), 60 ps (clock at TT) | partition passes; top **35 data pins over** at SS (worst 516 ps, ends of links that detour); clock pins pass (38.7 ps) | release-1.0 |
| partition at sign-off | SIGNOFF PASS | SIGNOFF PASS at release; 43.4 mW | release-1.0 |
| top at sign-off | SIGNOFF PASS | **SIGNOFF FAIL** at release, electrical; 217.8 mW | release-1.0 |
| four-state reset check | no control output unknown after reset | passes from cycle 3 | release-1.0 (`make xcheck`) |

The cell counts are the specification's estimates and stay off: six lanes are needed for 24 bytes a cycle, so `LANES` stays at 6 although five lanes would come nearer 27,000 cells (see the specification, section "Levels and parameters"). The RTL is frozen (see the specification, section "RTL freeze"), with two changes after it: the partition's reset fix of commit 5db74b4 and the simulation-only latency check in the top RTL.

The release notes are in `doc/release.rst`. Short excerpts of the release run's reports (worst setup and hold paths of both levels, the top's slew list, flat timing, the clock record of every instance at SS and FF) are in `runs/excerpts/release-1.0-*`, cut by `scripts/report_excerpts.sh`; the run's figures are in `runs/signoff.csv`.

## Main after release 1.0

Main's figures come from run main-full6 (below). The last build from an empty folder that reached sign-off is run main-full2 (record `runs/top-clock-corners.rst`, rows in `runs/runs.csv`, figures in `runs/signoff.csv`): `make signoff` as one command in a clean clone with an empty build folder at the Makefile's pinned thread counts, 5 h 21 min of wall time (04:17 to 09:38), ending with EXIT 2 on the top's sign-off. It started at commit af7daf3, and the clone was moved forward to commits 83d892d, db11838 and f28fabd while it ran, each before the first stage that reads the files it changes (top tree step, global route and ECO scripts only). The design and flow are those of f28fabd; the commits after it change only records, docs, pictures and `signoff/pending`. `make handoff` and `make pictures` then ran on the same build.

Changes since `v1.0`:

- The trunk's arms to the partitions' clock pins are routed on M6 (record `runs/top-clock-trunk.rst`), and the top's clock gate groups are balanced on the route stage's extraction (`runs/top-clock-balance.rst`).
- The partition's views are written without any port's driving cell, which `write_timing_model` counts into every arc. The top's second ECO step adds 21 ps of hold uncertainty at the partitions' clock pins, from the measured gap to flat timing.
- The DRT-1231 retry reads the stopped pin from the router's output.
- The port's delay chain takes the partitions' registers 254 ps behind their clock pins as the top reads them (280 ps before, which left the top's registers 45.7 ps late at SS in run main-full1). Each staging SRAM gets a delay buffer at the tree step where it brings its lead nearer 14 ps, and another at the first ECO step if it is still clocked earlier at FF than the top's earliest register.
- A clock pin over the first ECO step's clock slew target is driven by a copy of its net's driver, fed from the driver's input, instead of a buffer in front of it, which had made `u_merge.g_receive[2]`'s registers the design's latest clock pins.
- The second ECO step's hold repair puts 8 ps more hold uncertainty on the 624 top clock pins that partition outputs reach (the link that missed in main-full1 read 6.1 ps better at the top than in flat timing).

Figures of main-full2 (before commit 740c5b6):

- `dpa_partition`: **SIGNOFF PASS** (27 checks). Setup +129.4 ps at SS, hold +9.2 ps at FF, 43.4 mW.
- `dpa_top`: **SIGNOFF FAIL** in the run. Slack failed only because the pending hold row no longer matched a miss; with the row removed, `signoff run --only lock,slack,electrical` on the same build passes slack and leaves electrical open on its rows, so `make signoff` at main now reads SIGNOFF OPEN.
  - Hold passes everywhere: +25.0 ps at SS, +14.2 ps at TT, +4.0 ps at FF. Setup +55.8 ps at SS.
  - 57 pins are over the slew limit at SS (31 at TT, 24 at FF), worst 677 ps at `u_merge.g_receive[3].receive_word[41]$_DFF_P_/SI`.
  - 8 hold buffers are over their 23.04 fF output limit at every corner, worst `hold9584/Y` 36.2 fF.
  - The other 26 groups pass: 217.8 mW, IR drop 2.09%, clock slew 38.5 ps, DRC, LVS, gatesim 24 of 24. The global route leaves 246 overflowing edges to the detailed router, which ends with none.
- Flat timing passes in both modes at SS and FF: setup +59.2 ps at SS, hold +18.8 ps at SS and +4.0 ps at FF.
- Clock record (`make clock-record`): insertion 446.7 ps at SS and 320.6 ps at FF; skew **68.2 ps at SS and 90.1 ps at FF, both passing**. The partitions' clock pins read 135.4 to 145.2 ps at SS in context (`u_part2` and `u_part3` about 9 ps behind the others).
- Own checks pass: scan shift of all 69 chains (0 mismatches), the scan-input proofs, the four-state reset check, the targets (top hold buffers 5.46%, SLVT 8.6%, channels 11.79 um) and the clock gate spread (67.2 um).
- Excerpts: `runs/excerpts/main-full2-*`.

Since main-full2 (record `runs/top-hold-margin.rst`):

- Commit 740c5b6 changes the second ECO step's hold margin for paths out of the partitions: main-full2's 8 ps of hold uncertainty on the 624 receiving clock pins also covered the scan links ending at those registers, and on the tree stage's database of run main-full3 it took 207 more endpoints under the repair margin, all of them scan inputs; the hold buffers on such links were main-full2's 8 capacitance misses. The step now puts an early derate on the partitions' own arcs instead (0.91 there, at least 8.7 ps off every endpoint that a partition output reaches, 14 more endpoints under the margin and no scan input). **This change has not been through a build yet**: main's figures above are still those of main-full2, whose flow differs from main's only in this step.
- Run main-full3, `make signoff` from an empty build folder on a replacement machine (started at da8c32c, moved to 740c5b6 during the top's global route), gave `dpa_partition` **SIGNOFF PASS** with main-full2's figures (setup +129.4 ps, hold +9.2 ps, 43.4 mW), but routes about two to three times slower than main-full2's machine (the partition's detailed route alone took 2 h 05 min at 12 threads), and was stopped by hand in the top's detailed routing, before its ECO, since it could not end within the session.
- Routing only the nets still over a limit after the last ECO step was tried on the partition's routed database and dropped: the detailed router works through the whole block even for 30 nets.
- Run main-full4 resumed main-full3's build folder at commit 68607fc with `make signoff` (the stamps kept the partition and the top up to global route; not a build from empty). `dpa_partition` gave **SIGNOFF PASS** again with the same figures. The top's detailed route took 1 h 26 min and the first ECO step 1 h 43 min, both at 12 threads with 0 router violations; the first step's extraction reads setup +60.4 ps, hold +2.6 ps, 33 slew and 0 capacitance misses. The second ECO step, the first build of commit 740c5b6, inserted 12 hold buffers (18 in main-full2). The machine was shut down during that step's detailed route, and the build folder was lost with it, so the second step's closing figures, the third step, the final stage and the top's sign-off never ran in main-full4. Record `runs/top-hold-margin.rst`, section "Run main-full4", which also gives the partitions' clock pin arrivals after the route and the first ECO step, and the surroundings of the DRT-1231 pin.
- Run main-full5, `make signoff` from an empty build folder at commit 3d4beff on the next replacement machine (started 23:07), gave `dpa_partition` **SIGNOFF PASS** with the same figures (partition and views 2 h 38 min) and repeated main-full3's global route of the top (246 overflowing edges, setup +58.7 ps at SS, hold +28.3 ps at SS and +10.0 ps at FF). The top's detailed route started at 03:53 and was stopped by hand at 04:53, before it ended, with the run, so the partition derate of commit 740c5b6 still has no figure past the second ECO step's hold repair. Record `runs/top-hold-margin.rst`, section "Run main-full5".
- Run main-full6 resumed main-full5's build folder with `make signoff` at commit e7adfa5 (no stage input changed since 3d4beff; the views were written again with the same content, so the top's stages up to global route were kept), from 06:07 to 11:34, 5 h 27 min. It is the first build of commit 740c5b6 through sign-off, and main's current figures (record `runs/top-hold-margin.rst`, section "Run main-full6"; rows in `runs/runs.csv`; figures in `runs/signoff.csv`; excerpts `runs/excerpts/main-full6-*`):
  - `dpa_partition`: **SIGNOFF PASS** (27 checks), setup +129.4 ps, hold +9.2 ps, 43.4 mW.
  - `dpa_top`: **SIGNOFF FAIL** in the run, on electrical alone: 24 pins over the slew limit at SS (14 at TT and FF), worst 681 ps at `wire8358/A`, and no pin over the capacitance limit, so the capacitance row of `signoff/pending` matched nothing. With that row removed and the slew row rewritten, `signoff run --only lock,slack,electrical` on the same build reads electrical OPEN and slack PASS, so `make signoff` at main reads SIGNOFF OPEN. Slack passes every mode and corner: setup +63.2 ps at SS, hold +23.8 ps at SS, +15.7 ps at TT and +6.1 ps at FF. The other 27 groups pass: 217.7 mW, IR drop 2.09%, DRC, LVS, gatesim 24 of 24.
  - Flat timing passes in both modes at SS and FF: setup +74.4 ps at SS, hold +17.9 ps at SS and +6.1 ps at FF.
  - Clock record: insertion 441.8 ps at SS and 316.4 ps at FF; skew 66.2 ps at SS and **89.0 ps at FF**, both passing. The partitions' clock pins read 132.6 to 140.6 ps at SS, the east pair about 7 to 8 ps behind the west.
  - Own checks pass: scan shift of all 69 chains (0 mismatches), the scan-input proofs, the four-state reset check, the targets (top hold buffers 5.27%, SLVT 8.6%, channels 11.79 um) and the clock gate spread (67.2 um).
  - The trunk trial on this run's databases finds the east pair's lateness in the east trunk branch, which leaves M6 three times along the north strip (one drop to 2.5 um of M2) and reaches its taps 6.7 ps after the west branch at SS; the arms themselves are balanced. Commit 1cd2b58 gives the two branches the arms' M6 and M7 guides in each ECO step; **it has not been through a build**.

## Open items

- Electrical at the top (one row in `signoff/pending`): 24 slew pins at SS in main-full6 (57 in main-full2, 35 in release 1.0), all but two at repeater inputs. The capacitance misses of main-full2 are gone with commit 740c5b6.
  - Four stand in the centre of the top, at the ends of wires that the router took far from the straight line; four stand in the channel between `u_part0` and `u_part1`, at the ends of links over `u_part1` whose repeaters are 160 to 167 um apart.
  - Each of the top ECO's two steps routes every signal net again and lays new detours; a step that routed only its changed nets did not converge in the north strip (run main-full1), and no repair follows the last route.
  - The misses need routing room in the centre (floorplan) and a repeater pitch on the links over the partitions that their routed wire bears, not another repair round.
- The FF skew margin is 11.0 ps in main-full6 (9.9 ps in main-full2); part of it is the 7 to 8 ps by which `u_part2`'s and `u_part3`'s clock pins trail the others. Run main-full6 traced it to the east trunk branch's drops off M6 in the north strip (the arms are balanced); the fix, commit 1cd2b58, is untried in a build.
- The DRT-1231 pin (`u_assign.g_entry[59].entry_code[3]$_DFF_P_/SE`, a full-width M2 bar in a packed cluster north of the staging SRAMs) stops only routes of the changed nets, which no step runs; why it has no access point there is not traced.
- On the machines of runs main-full3 to main-full6 one `make signoff` from an empty build folder takes longer than a working period: 4 h 46 min to the top's detailed route in main-full5 and 5 h 27 min from there in main-full6, about 10 h 13 min in all, against the 5 h 21 min of main-full2 and the plan's five hours (an estimate from two runs' stage times, not one measured wall time). The top's three whole-top detailed routes took 1 h 13 min to 1 h 30 min each. Of the top's global-route stage, `repair_design` alone took 58 minutes on one thread; its 1,681 long-wire repeaters sit mostly on nets of the top's own registers (`u_merge.out_data`, `u_distributor.g_dealer`, `u_merge.g_receive`), and why each repair there costs so much more than at placement (20 s for 842 misses) was not traced.
- The top is therefore not signed off (SIGNOFF OPEN on slew), and no single `make signoff` has yet given SIGNOFF PASS at both levels.

The project's own open items and the sign-off checks that still fail are listed in `signoff/pending`.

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
