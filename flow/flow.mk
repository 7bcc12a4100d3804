# PARTITION FLOW
# Each stage reruns when the content of what it reads changes, not its date. A stage's digest covers
# the settings named below as the flow resolves them, every file among them, and the digest of the stage
# before it. A setting added to the configuration must be listed with the stage that reads it.
DPA_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PARTITION_WORK = $(DPA_FLOW_ROOT)/build/flow/partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/dpa_partition/base
PARTITION_REPORTS = $(PARTITION_WORK)/reports/asap7/dpa_partition/base
PARTITION_STAMPS = $(PARTITION_WORK)/stamps/dpa_partition

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets DONT_USE_CELLS with '=', so the
# extra cell can only be added on the command line.
PARTITION_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(DPA_FLOW_ROOT)/flow/partition/config.mk WORK_HOME=$(PARTITION_WORK) NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

PARTITION_SYNTH_INPUTS = VERILOG_FILES SDC_FILE ADDITIONAL_LIBS ADDITIONAL_LEFS LIB_FILES DONT_USE_CELLS \
  ABC_CLOCK_PERIOD_IN_PS ABC_AREA CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL \
  SYNTH_MINIMUM_KEEP_SIZE SYNTH_HDL_FRONTEND
PARTITION_FLOORPLAN_INPUTS = DIE_AREA CORE_AREA MACRO_PLACEMENT_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  TAPCELL_TCL PDN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS MAX_ROUTING_LAYER CORNERS SLOW_LIB_FILES \
  FAST_LIB_FILES LAYER_PARASITICS_FILE SETUP_SLACK_MARGIN
PARTITION_PLACE_INPUTS = PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GLOBAL_PLACEMENT_ARGS PLACE_PINS_ARGS PRE_GLOBAL_PLACE_SKIP_IO_TCL \
  POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL
PARTITION_CTS_INPUTS = SCAN_STITCH_TCL PRE_CTS_TCL POST_CTS_TCL PARTITION_SDC SKIP_CTS_REPAIR_TIMING CTS_ARGS \
  CTS_BUF_LIST CTS_BUF_DISTANCE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
PARTITION_GRT_INPUTS = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT GLOBAL_ROUTE_ARGS \
  FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR
PARTITION_ROUTE_INPUTS = DETAILED_ROUTE_ARGS PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL FILL_CELLS
PARTITION_ECO_INPUTS = RCX_RULES CORNERS SLOW_LIB_FILES FAST_LIB_FILES
PARTITION_FINAL_INPUTS = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL RCX_RULES GDS_FILES ADDITIONAL_GDS

# The digest file is rewritten only when it differs, so its date moves with its content.
define partition-digest
	@mkdir -p $(PARTITION_STAMPS)
	@{ cat $(2) ; $(DPA_FLOW_ROOT)/flow/scripts/stage_inputs.sh "$(PARTITION_ORFS)" $(1) ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-grt partition-route \
  partition-eco partition-final partition-views partition-timing partition-stage-timing partition-scan-check \
  partition-clock-record partition-check dpa-flow-force
dpa-flow-force:

$(PARTITION_STAMPS)/synth.sha: dpa-flow-force
	$(call partition-digest,$(PARTITION_SYNTH_INPUTS),/dev/null)

$(PARTITION_STAMPS)/floorplan.sha: $(PARTITION_STAMPS)/synth.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_FLOORPLAN_INPUTS),$<)

$(PARTITION_STAMPS)/place.sha: $(PARTITION_STAMPS)/floorplan.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_PLACE_INPUTS),$<)

$(PARTITION_STAMPS)/cts.sha: $(PARTITION_STAMPS)/place.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_CTS_INPUTS),$<)

$(PARTITION_STAMPS)/grt.sha: $(PARTITION_STAMPS)/cts.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_GRT_INPUTS),$<)

$(PARTITION_STAMPS)/route.sha: $(PARTITION_STAMPS)/grt.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_ROUTE_INPUTS),$<)

$(PARTITION_STAMPS)/eco.sha: $(PARTITION_STAMPS)/route.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_ECO_INPUTS),$< $(DPA_FLOW_ROOT)/flow/partition/eco_extract.tcl $(DPA_FLOW_ROOT)/flow/partition/eco.tcl \
	  $(DPA_FLOW_ROOT)/flow/scripts/threshold_swaps.tcl)

$(PARTITION_STAMPS)/final.sha: $(PARTITION_STAMPS)/eco.sha dpa-flow-force
	$(call partition-digest,$(PARTITION_FINAL_INPUTS),$<)

# STAGES
$(PARTITION_STAMPS)/synth.done: $(PARTITION_STAMPS)/synth.sha
	$(PARTITION_ORFS) do-yosys-canonicalize
	$(PARTITION_ORFS) do-yosys
	$(PARTITION_ORFS) do-1_synth
	$(PARTITION_ORFS) do-synth-report
	touch $@

$(PARTITION_STAMPS)/floorplan.done: $(PARTITION_STAMPS)/floorplan.sha $(PARTITION_STAMPS)/synth.done
	$(PARTITION_ORFS) do-floorplan
	touch $@

$(PARTITION_STAMPS)/place.done: $(PARTITION_STAMPS)/place.sha $(PARTITION_STAMPS)/floorplan.done
	$(PARTITION_ORFS) do-place
	touch $@

# The chains are stitched and the SRAM clock pins moved inside the tree step, by its hooks.
$(PARTITION_STAMPS)/cts.done: $(PARTITION_STAMPS)/cts.sha $(PARTITION_STAMPS)/place.done
	$(PARTITION_ORFS) do-cts
	touch $@

# Global routing stops the chain, so that congestion and timing are read before detailed routing.
$(PARTITION_STAMPS)/grt.done: $(PARTITION_STAMPS)/grt.sha $(PARTITION_STAMPS)/cts.done
	$(PARTITION_ORFS) do-5_1_grt
	touch $@

# Detailed routing takes 12 threads, since nothing else runs beside it in a build from scratch (65
# minutes at 8 threads in run partition-final7). The count is fixed, so that the stage repeats exactly.
PARTITION_ROUTE_CORES = 12

$(PARTITION_STAMPS)/route.done: $(PARTITION_STAMPS)/route.sha $(PARTITION_STAMPS)/grt.done
	$(PARTITION_ORFS) NUM_CORES=$(PARTITION_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO: pins over the slew limit on the routed partition get a faster threshold flavour of their driver,
# and paths under the hold margin a slower flavour of one of their cells (flow/partition/eco.tcl), on the
# parasitics that flow/partition/eco_extract.tcl extracts in a session of its own. The ECO reads 5_3_fillcell.odb, which it never writes, and its 5_4_eco.odb becomes the
# route stage's 5_route.odb, which the final stage reads.
$(PARTITION_STAMPS)/eco.done: $(PARTITION_STAMPS)/eco.sha $(PARTITION_STAMPS)/route.done
	rm -f $(PARTITION_RESULTS)/5_4_eco.spef $(PARTITION_RESULTS)/5_4_eco.odb $(PARTITION_RESULTS)/5_4_eco.sdc
	$(PARTITION_ORFS) run RUN_SCRIPT=$(DPA_FLOW_ROOT)/flow/partition/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -f $(PARTITION_RESULTS)/5_4_eco.spef
	$(PARTITION_ORFS) run RUN_SCRIPT=$(DPA_FLOW_ROOT)/flow/partition/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(PARTITION_RESULTS)/5_4_eco.odb
	cp $(PARTITION_RESULTS)/5_4_eco.odb $(PARTITION_RESULTS)/5_route.odb
	cp $(PARTITION_RESULTS)/5_4_eco.sdc $(PARTITION_RESULTS)/5_route.sdc
	touch $@

$(PARTITION_STAMPS)/final.done: $(PARTITION_STAMPS)/final.sha $(PARTITION_STAMPS)/eco.done
	$(PARTITION_ORFS) do-finish
	$(PARTITION_ORFS) do-gds
	touch $@

partition-synth: $(PARTITION_STAMPS)/synth.done
partition-floorplan: $(PARTITION_STAMPS)/floorplan.done
partition-place: $(PARTITION_STAMPS)/place.done
partition-cts: $(PARTITION_STAMPS)/cts.done
partition-grt: $(PARTITION_STAMPS)/grt.done
partition-route: $(PARTITION_STAMPS)/route.done
partition-eco: $(PARTITION_STAMPS)/eco.done
partition-final: $(PARTITION_STAMPS)/final.done

# HAND-OFF VIEWS
# The top's view scripts are run on the routed database, with the flow's merged-mode SDC, which leaves
# the clock port without a driving cell.
partition-views: partition-final
	$(MAKE) --no-print-directory -f $(DPA_FLOW_ROOT)/Makefile -C $(DPA_FLOW_ROOT) views \
	  VIEWS_ODB=$(PARTITION_RESULTS)/6_final.odb VIEWS_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	  VIEWS_SDC=$(DPA_FLOW_ROOT)/constraints/dpa_partition.sdc
	cp $(PARTITION_RESULTS)/6_final.gds $(DPA_FLOW_ROOT)/build/views/dpa_partition.gds

# REPORTS
# Placed timing is read in the functional mode, one corner a session, as sign-off reads it.
partition-timing: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=$(DPA_FLOW_ROOT)/flow/scripts/placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing_slow CORNERS=slow TIMING_ODB=3_place.odb \
	  TIMING_ROOT=$(DPA_FLOW_ROOT) TIMING_SDC=constraints/dpa_partition.func.sdc
	$(PARTITION_ORFS) run RUN_SCRIPT=$(DPA_FLOW_ROOT)/flow/scripts/placed_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing_fast CORNERS=fast TIMING_ODB=3_place.odb \
	  TIMING_ROOT=$(DPA_FLOW_ROOT) TIMING_SDC=constraints/dpa_partition.func.sdc

# Later stages are read with the tree propagated and the budgets on the mean arrival, in both modes at
# both corners: make partition-stage-timing STAGE=4_cts (or 5_1_grt, or 6_final with its SPEF).
STAGE ?= 4_cts
STAGE_SPEF = $(if $(filter 6_final,$(STAGE)),$(PARTITION_RESULTS)/6_final.spef)
partition-stage-timing:
	for mode in func shift; do for corner in slow fast; do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=$(DPA_FLOW_ROOT)/flow/scripts/stage_timing.tcl \
	    RUN_LOG_NAME_STEM=$(STAGE)_timing_$${mode}_$${corner} CORNERS=$$corner TIMING_ODB=$(STAGE).odb \
	    TIMING_SPEF=$(STAGE_SPEF) TIMING_ROOT=$(DPA_FLOW_ROOT) \
	    TIMING_SDC=constraints/dpa_partition.$$mode.sdc || exit 1; \
	done; done

# Scan shift through the final netlist, by the chain record that the stitching step wrote.
partition-scan-check: partition-final
	$(DPA_FLOW_ROOT)/scripts/scan_shift.py $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt \
	  --work $(DPA_FLOW_ROOT)/build/scan_shift

# Register and SRAM clock arrivals of the routed block, one corner a session.
partition-clock-record: partition-final
	cd $(DPA_FLOW_ROOT) && for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(PARTITION_RESULTS)/6_final.odb CLOCK_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	  CLOCK_SDC=$(DPA_FLOW_ROOT)/constraints/dpa_partition.func.sdc \
	    openroad -no_init -threads 4 -exit $(DPA_FLOW_ROOT)/scripts/clock_record.tcl || exit 1; \
	done

partition-check: partition-place
	CHECK_ODB=$(PARTITION_RESULTS)/3_place.odb \
	CHECK_SETTINGS="$$($(PARTITION_ORFS) -s print-MAX_ROUTING_LAYER)" \
	  openroad -no_init -exit $(DPA_FLOW_ROOT)/scripts/check_floorplan.tcl
