# Ampthill-DPA build: bench, flow stages, hand-off views and sign-off.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all ci test bench cases mutants xcheck early partition-placed-check gate-spread-check partition-scan-inputs top-scan-inputs targets bump-sources \
  pictures signoff clean

all: bench

# VERIFICATION
cases:
	$(PYTHON) model/gen_cases.py

bench:
	$(SIGNOFF) run signoff/dpa_partition.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_partition
	$(SIGNOFF) run signoff/dpa_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_top

mutants:
	$(SIGNOFF) run signoff/dpa_partition.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants_partition
	$(SIGNOFF) run signoff/dpa_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants_top

# FOUR-STATE RESET CHECK
# Icarus cannot elaborate the RTL directly, so Yosys writes it out as a plain netlist first. The check
# fails unless the bench prints XCHECK PASS; XCHECK_ARGS=+reset_cycles=0 runs it without a reset.
TOP_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/dpa_top.json'))['files']))")
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
XCHECK_ARGS ?=
xcheck:
	mkdir -p build/xcheck
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; read_slang $(TOP_FILES) --top dpa_top; hierarchy -top dpa_top; proc; opt_clean; write_verilog -noattr build/xcheck/dpa_top_rtl.v"
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s reset_xcheck_tb tb/reset_xcheck_tb.v build/xcheck/dpa_top_rtl.v \
	  rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv rtl/models/ICGx1_ASAP7_75t_R.v
	vvp -n build/xcheck/xcheck.vvp $(XCHECK_ARGS) | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log

# PLACED PARTITION CHECKS
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
partition-placed-check: partition-place
	CHECK_ODB=build/flow/partition/results/asap7/dpa_partition/base/3_place.odb \
	TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	SC_LEF="$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef" \
	ADDITIONAL_LEFS=$(PLATFORM_LEF)/fakeram_256x64.lef \
	  openroad -no_init -exit scripts/check_placed.tcl

# CLOCK GATE SPREAD
# Every clock gate within 70 um of each of its registers, with no macro between them, on the placed
# database of each level (flow/scripts/gate_spread.tcl states the distance).
LEVEL_LEFS = $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_64x256.lef build/views/dpa_partition.lef
GATE_CHECK = TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  SC_LEF="$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef" \
  ADDITIONAL_LEFS="$(LEVEL_LEFS)" openroad -no_init -exit scripts/check_gate_spread.tcl
gate-spread-check: partition-place top-place
	CHECK_ODB=build/flow/partition/results/asap7/dpa_partition/base/3_place.odb $(GATE_CHECK)
	CHECK_ODB=build/flow/top/results/asap7/dpa_top/base/3_place.odb $(GATE_CHECK)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Hold-buffer area, SLVT share and the pair channels, on the latest database of each level.
PARTITION_LATEST = $(lastword $(wildcard $(addprefix build/flow/partition/results/asap7/dpa_partition/base/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)))
TOP_LATEST = $(lastword $(wildcard $(addprefix build/flow/top/results/asap7/dpa_top/base/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)))
targets:
	test -n "$(PARTITION_LATEST)" && test -n "$(TOP_LATEST)"
	TARGETS_ODB=$(PARTITION_LATEST) openroad -no_init -exit scripts/check_targets.tcl
	TARGETS_ODB=$(TOP_LATEST) openroad -no_init -exit scripts/check_targets.tcl

# SCAN INPUT PROOF
# Every load of a partition scan_in port must be a scan input enabled by scan_en, which the top's
# functional-mode false path to those pins rests on.
partition-scan-inputs:
	SCAN_ODB=build/flow/partition/results/asap7/dpa_partition/base/4_cts.odb openroad -no_init -exit scripts/check_scan_inputs.tcl

# The same for the top's functional-mode false path from its scan_in ports: each load is a partition's
# scan_in pin, covered above, or a scan input of a top flop enabled by scan_en.
top-scan-inputs:
	SCAN_ODB=build/flow/top/results/asap7/dpa_top/base/4_cts.odb SCAN_PARTITIONS=1 openroad -no_init -exit scripts/check_scan_inputs.tcl

# BUMP FEED POINTS
# The top's IR-drop analysis is fed at points that stand for the chip's bumps. The file is generated
# from the top's power grid and committed, because the sign-off configuration includes it.
bump-sources: top-floorplan
	BUMP_ODB=build/flow/top/results/asap7/dpa_top/base/2_floorplan.odb BUMP_TOML=signoff/dpa_top.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# LAYOUT PICTURES
# The pictures in doc/images are generated here from the latest database of each level and committed.
pictures:
	test -n "$(PARTITION_LATEST)" && test -n "$(TOP_LATEST)"
	mkdir -p build/pictures
	PICTURE_ODB=$(TOP_LATEST) PICTURE_BOXES=build/pictures/top.txt openroad -no_init -exit scripts/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/top.txt PICTURE_PNG=build/pictures/top.png PICTURE_WIDTH=1150 PICTURE_HEIGHT=220 \
	  klayout -zz -r scripts/layout_picture.py
	PICTURE_ODB=$(PARTITION_LATEST) PICTURE_BOXES=build/pictures/partition.txt openroad -no_init -exit scripts/layout_boxes.tcl
	PICTURE_BOXES=build/pictures/partition.txt PICTURE_PNG=build/pictures/partition.png PICTURE_WIDTH=500 PICTURE_HEIGHT=440 \
	  klayout -zz -r scripts/layout_picture.py
	convert build/pictures/top.png -colors 32 PNG8:doc/images/dpa_top.png
	convert build/pictures/partition.png -colors 32 PNG8:doc/images/dpa_partition.png

# EARLY SIGN-OFF
# The partition is judged on its placed database and the top on its synthesized netlist.
early: partition-place views top-synth
	$(SIGNOFF) run signoff/dpa_partition.toml --early build/flow/partition/results/asap7/dpa_partition/base/3_place.odb -j $(JOBS) --out build/signoff/early_partition
	$(SIGNOFF) run signoff/dpa_top.toml --early build/flow/top/results/asap7/dpa_top/base/1_2_yosys.v -j $(JOBS) --out build/signoff/early_top

ci: mutants xcheck partition-timing partition-check partition-placed-check early gate-spread-check

# FULL SIGN-OFF
# Every level is built to GDS from the committed sources, the partition first, since its routed database
# gives the views that the top reads. Sign-off then runs on the partition and on the top, and the
# project's own checks follow. Every step runs even when one before it failed, except the top's
# sign-off, which would judge an older build, and the target fails at the end if any did.
# Flat timing and the clock record read the netlists and parasitics that the sign-off runs write, so
# they wait for them. The other checks read the built databases and run beside the top's sign-off,
# each with its log under build/signoff.
OWN_CHECKS_BUILT = xcheck targets gate-spread-check partition-scan-inputs top-scan-inputs partition-scan-check \
  partition-clock-record top-scan-check
OWN_CHECKS_SIGNED = flat-timing clock-record
# The partition's sign-off runs beside the top's build, on 4 threads while the top's early stages take
# 4 of the 15 cores. Both sign-off runs write their figures to runs/signoff.csv.
signoff:
	$(MAKE) partition-views
	mkdir -p build/signoff
	failed=""; \
	{ $(SIGNOFF) run signoff/dpa_partition.toml -j 4 --record --out build/signoff/dpa_partition > build/signoff/dpa_partition.log 2>&1; \
	  echo $$? > build/signoff/dpa_partition.status; } & \
	top_built=1; $(MAKE) top-final || { failed="$$failed top-final"; top_built=0; }; \
	wait; cat build/signoff/dpa_partition.log | tail -40; \
	[ "$$(cat build/signoff/dpa_partition.status)" = 0 ] || failed="$$failed dpa_partition"; \
	rm -f build/signoff/own_failed; touch build/signoff/own_failed; \
	{ for check in $(OWN_CHECKS_BUILT); do \
	    $(MAKE) $$check > build/signoff/own_$$check.log 2>&1 || echo $$check >> build/signoff/own_failed; \
	  done; } & \
	if [ $$top_built = 1 ]; then \
	  $(SIGNOFF) run signoff/dpa_top.toml -j 8 --record --out build/signoff/dpa_top || failed="$$failed dpa_top"; \
	else failed="$$failed dpa_top(not-built)"; fi; \
	wait; for check in $(OWN_CHECKS_BUILT); do echo "== $$check"; tail -5 build/signoff/own_$$check.log; done; \
	failed="$$failed $$(cat build/signoff/own_failed | tr '\n' ' ')"; \
	for check in $(OWN_CHECKS_SIGNED); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and own check passed"


-include flow/flow.mk
-include flow/top.mk
-include flow/flat.mk
-include flow/scan.mk
-include flow/handoff.mk
