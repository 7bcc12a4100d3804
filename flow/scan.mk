# SCAN SHIFT THROUGH THE TOP
# All chains of dpa_top are flushed from its ports, with the partitions as their own gate netlist.
SCAN_TOP_RESULTS = $(DPA_FLOW_ROOT)/build/flow/top/results/asap7/dpa_top/base

.PHONY: top-scan-check
top-scan-check:
	$(DPA_FLOW_ROOT)/scripts/scan_shift.py $(SCAN_TOP_RESULTS)/6_final.v $(SCAN_TOP_RESULTS)/scan_chains.txt \
	  --partition $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt \
	  --work $(DPA_FLOW_ROOT)/build/scan_shift_top
