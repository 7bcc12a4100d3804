# TOP LEVEL
# ORFS runs from its own folder, with the top's work area under build/flow/top. DFFHQx4 has no scan
# twin, so it joins the platform's dont-use list, which only the command line can extend.
TOP_WORK = $(CURDIR)/build/flow/top
TOP_CORES = 4
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# Detailed routing runs on more threads than the other stages, each at a fixed count, so that every
# stage repeats exactly.
TOP_ROUTE_CORES = 12

# The ECO routes the whole top again, on the route stage's 12 threads (78 minutes at 6 threads in run
# top-eco4). The count is fixed, so that the stage repeats exactly.
TOP_ECO_CORES = $(TOP_ROUTE_CORES)

TOP_RESULTS = $(TOP_WORK)/results/asap7/dpa_top/base
TOP_STAMPS = $(TOP_WORK)/stamps/dpa_top

# As for the partition, a stage reruns when the content of what it reads changes: the settings as the
# flow resolves them, the files they name, and the stage before. The views are among the files, so a
# new partition database reruns the top from synthesis.
TOP_SYNTH_INPUTS = VERILOG_FILES SDC_FILE ADDITIONAL_LIBS ADDITIONAL_LEFS DONT_USE_CELLS ABC_CLOCK_PERIOD_IN_PS \
  CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS SYNTH_HDL_FRONTEND
TOP_FLOORPLAN_INPUTS = PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL IO_CONSTRAINTS MACRO_PLACEMENT_TCL PDN_TCL \
  MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS \
  SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE
TOP_PLACE_INPUTS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL DETAIL_PLACEMENT_ARGS SLEW_MARGIN CAP_MARGIN
TOP_CTS_INPUTS = SCAN_STITCH_TCL PRE_CTS_TCL POST_CTS_TCL TOP_SDC SKIP_CTS_REPAIR_TIMING CTS_ARGS CTS_BUF_LIST CTS_BUF_DISTANCE \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
TOP_GRT_INPUTS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL FASTROUTE_TCL ROUTING_LAYER_ADJUSTMENT GLOBAL_ROUTE_ARGS \
  SKIP_INCREMENTAL_REPAIR
TOP_ROUTE_INPUTS = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL FILL_CELLS
TOP_ECO_INPUTS = HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN FILL_CELLS RCX_RULES CORNERS DETAIL_PLACEMENT_ARGS \
  DONT_USE_CELLS DETAILED_ROUTE_END_ITERATION
TOP_FINAL_INPUTS = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL RCX_RULES GDS_FILES ADDITIONAL_GDS

define top-digest
	@mkdir -p $(TOP_STAMPS)
	@{ cat $(2) ; flow/scripts/stage_inputs.sh "$(TOP_ORFS)" $(1) ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-hold top-eco-swap top-final views

$(TOP_STAMPS)/synth.sha: dpa-flow-force
	$(call top-digest,$(TOP_SYNTH_INPUTS),/dev/null)

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/synth.sha dpa-flow-force
	$(call top-digest,$(TOP_FLOORPLAN_INPUTS),$<)

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha dpa-flow-force
	$(call top-digest,$(TOP_PLACE_INPUTS),$< flow/scripts/gate_spread.tcl)

# The stages after placement also cover the script that reports them.
$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha dpa-flow-force
	$(call top-digest,$(TOP_CTS_INPUTS),$< flow/top/tree_timing.tcl)

$(TOP_STAMPS)/grt.sha: $(TOP_STAMPS)/cts.sha dpa-flow-force
	$(call top-digest,$(TOP_GRT_INPUTS),$< flow/top/tree_timing.tcl)

$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/grt.sha dpa-flow-force
	$(call top-digest,$(TOP_ROUTE_INPUTS),$<)

$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/route.sha dpa-flow-force
	$(call top-digest,$(TOP_ECO_INPUTS),$< flow/top/eco.tcl flow/top/eco_procs.tcl flow/top/long_links.tcl flow/top/clock_balance.tcl)

$(TOP_STAMPS)/eco_hold.sha: $(TOP_STAMPS)/eco.sha dpa-flow-force
	$(call top-digest,$(TOP_ECO_INPUTS),$< flow/top/eco_hold.tcl flow/top/eco_procs.tcl flow/top/long_links.tcl)

$(TOP_STAMPS)/eco_swap.sha: $(TOP_STAMPS)/eco_hold.sha dpa-flow-force
	$(call top-digest,$(TOP_ECO_INPUTS),$< flow/top/eco_swap.tcl flow/scripts/threshold_swaps.tcl)

$(TOP_STAMPS)/final.sha: $(TOP_STAMPS)/eco_swap.sha dpa-flow-force
	$(call top-digest,$(TOP_FINAL_INPUTS),$<)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/place_timing.tcl TIMING_ROOT=$(CURDIR) CORNERS=slow RUN_LOG_NAME_STEM=3_timing_slow
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/place_timing.tcl TIMING_ROOT=$(CURDIR) CORNERS=fast RUN_LOG_NAME_STEM=3_timing_fast
	touch $@

# After placement the steps run without ORFS's own date checks, which would follow the views back to
# synthesis. The stamps above decide what reruns.
TOP_TIMING = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/tree_timing.tcl TIMING_ROOT=$(CURDIR)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.done
	$(TOP_ORFS) do-cts
	$(TOP_TIMING) TIMING_ODB=4_cts.odb CORNERS=slow RUN_LOG_NAME_STEM=4_timing_slow
	$(TOP_TIMING) TIMING_ODB=4_cts.odb CORNERS=fast RUN_LOG_NAME_STEM=4_timing_fast
	touch $@

# Global routing stops the chain, so that overflow and timing are read before detailed routing.
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) do-5_1_grt
	$(TOP_TIMING) TIMING_ODB=5_1_grt.odb CORNERS=slow RUN_LOG_NAME_STEM=5_1_timing_slow
	$(TOP_TIMING) TIMING_ODB=5_1_grt.odb CORNERS=fast RUN_LOG_NAME_STEM=5_1_timing_fast
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO: the last slew, capacitance, clock slew and hold misses, repaired on the routed database with
# extracted parasitics (flow/top/eco.tcl). It reads 5_3_fillcell.odb, which it never writes, routes the
# whole top again and writes 5_4_eco.odb with its extraction. The second step (flow/top/eco_hold.tcl)
# repairs slew and hold once more on that extraction and routes the top again, and the third
# (flow/top/eco_swap.tcl) gives a faster driver to each pin still over the slew limit. Its
# 5_6_eco_swap.odb becomes the route stage's 5_route.odb, which the final stage reads.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha $(TOP_STAMPS)/route.done
	rm -f $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_eco_after.spef
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(TOP_RESULTS)/5_4_eco.odb
	test -f $(TOP_RESULTS)/5_eco_after.spef
	touch $@

$(TOP_STAMPS)/eco_hold.done: $(TOP_STAMPS)/eco_hold.sha $(TOP_STAMPS)/eco.done
	rm -f $(TOP_RESULTS)/5_5_eco_hold.odb $(TOP_RESULTS)/5_5_eco_hold.sdc
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold
	test -f $(TOP_RESULTS)/5_5_eco_hold.odb
	test -f $(TOP_RESULTS)/5_eco_hold.spef
	touch $@

$(TOP_STAMPS)/eco_swap.done: $(TOP_STAMPS)/eco_swap.sha $(TOP_STAMPS)/eco_hold.done
	rm -f $(TOP_RESULTS)/5_6_eco_swap.odb $(TOP_RESULTS)/5_6_eco_swap.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_eco_swap
	test -f $(TOP_RESULTS)/5_6_eco_swap.odb
	cp $(TOP_RESULTS)/5_6_eco_swap.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_6_eco_swap.sdc $(TOP_RESULTS)/5_route.sdc
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha $(TOP_STAMPS)/eco_swap.done
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	touch $@

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-eco-hold: $(TOP_STAMPS)/eco_hold.done
top-eco-swap: $(TOP_STAMPS)/eco_swap.done
top-final: $(TOP_STAMPS)/final.done

# PARTITION VIEWS
# The abstract and one Liberty a corner come from the partition's database, each Liberty in a session
# of its own, because with several corners loaded every view gets the slow clock-to-output.
VIEWS_DIR = $(CURDIR)/build/views
VIEWS_ODB ?= $(CURDIR)/build/flow/partition/results/asap7/dpa_partition/base/3_place.odb
VIEWS_SPEF ?= $(CURDIR)/build/flow/partition/results/asap7/dpa_partition/base/6_final.spef
VIEWS_SDC ?= $(CURDIR)/constraints/dpa_partition.sdc
VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_DIR=$(VIEWS_DIR) \
  openroad -no_init -threads 4 -exit

views:
	test -f $(VIEWS_ODB)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/PROVISIONAL.txt
	$(VIEWS_RUN) $(CURDIR)/flow/views/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1
	VIEWS_CORNER=slow $(VIEWS_RUN) $(CURDIR)/flow/views/timing_model.tcl > $(VIEWS_DIR)/slow.log 2>&1
	VIEWS_CORNER=fast $(VIEWS_RUN) $(CURDIR)/flow/views/timing_model.tcl > $(VIEWS_DIR)/fast.log 2>&1
	VIEWS_CORNER=typical $(VIEWS_RUN) $(CURDIR)/flow/views/timing_model.tcl > $(VIEWS_DIR)/typical.log 2>&1
