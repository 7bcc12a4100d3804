# FLAT TIMING
# Both levels are read in sta from the netlists and parasitics that their sign-off runs wrote, each
# partition instance with its own copy of the partition's SPEF, the corner's extraction for each
# corner. The sessions run from the project's root, where the SDCs find their files.
FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_DIR = $(FLAT_ROOT)/build/flat
FLAT_TOP_SIGNOFF = $(FLAT_ROOT)/build/signoff/dpa_top
FLAT_PARTITION_SIGNOFF = $(FLAT_ROOT)/build/signoff/dpa_partition
FLAT_PARTITION_RESULTS = $(FLAT_ROOT)/build/flow/partition/results/asap7/dpa_partition/base
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$code.spef \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_SIGNOFF)/layout/final.v \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SIGNOFF)/parasitics/$$code.spef
FLAT_STA = sta -no_init -threads 4 -exit

.PHONY: flat-timing clock-record

# One session a mode and corner, each taking about 3 GB. All four run before the target fails, so
# that every report is written.
flat-timing:
	mkdir -p $(FLAT_DIR)
	cd $(FLAT_ROOT) && status=0; for mode in func shift; do for corner in slow fast; do \
	  code=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  name=$(FLAT_DIR)/timing_$${mode}_$$corner; rm -f $$name.rpt; \
	  $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$$name.rpt \
	    $(FLAT_STA) scripts/flat_timing.tcl > $$name.log 2>&1 || status=1; \
	  grep -E '^(flat|FLAT|Error)' $$name.log || echo "$$name.log has no summary"; \
	done; done; exit $$status

# The latency that the partition's ports assume comes from its own clock record, the block alone on
# its routed database, and is passed to the flat record of the same corner.
clock-record:
	mkdir -p $(FLAT_DIR)
	test -f $(FLAT_PARTITION_RESULTS)/6_final.odb && test -f $(FLAT_PARTITION_SIGNOFF)/parasitics/SS.spef \
	  && test -f $(FLAT_PARTITION_SIGNOFF)/parasitics/FF.spef
	cd $(FLAT_ROOT) && status=0; for corner in slow fast; do \
	  code=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  alone=$(FLAT_DIR)/partition_clock_$$corner; name=$(FLAT_DIR)/clock_record_$$corner; \
	  rm -f $$alone.csv $$name.txt $$name.csv; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(FLAT_PARTITION_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(FLAT_PARTITION_SIGNOFF)/parasitics/$$code.spef CLOCK_SDC=constraints/dpa_partition.func.sdc \
	  CLOCK_CSV=$$alone.csv openroad -no_init -threads 4 -exit scripts/clock_record.tcl > $$alone.log 2>&1 \
	    || { echo "$$alone.log: partition clock record failed"; exit 1; }; \
	  $(FLAT_INPUTS) FLAT_CORNER=$$corner FLAT_PARTITION_CLOCK=$$alone.csv FLAT_REPORT=$$name.txt \
	    $(FLAT_STA) scripts/clock_record_flat.tcl > $$name.log 2>&1 || status=1; \
	  if [ -f $$name.txt ]; then cat $$name.txt; else grep -E '^Error' $$name.log || echo "$$name.log has no record"; fi; \
	done; exit $$status
