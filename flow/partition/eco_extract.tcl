# PARTITION ECO, FIRST STEP: EXTRACTION
# The routed database is extracted with the flow's rules, as its final stage does, and the parasitics
# are written for the second step (flow/partition/eco.tcl), which reads them into a fresh session.
# This session writes no database: extraction reorders a routed net's wires in place, and that is not
# known to keep their shapes (OpenROAD issue 11471).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
puts "ECO extraction done"
