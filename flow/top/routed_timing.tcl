# TIMING OF A ROUTED TOP ON AN EXTRACTION
# Reads a routed database of the top and one of its extractions (for instance the ECO step's
# 5_eco_before.spef, made from the route stage's 5_3_fillcell.odb) for the one corner in CORNERS, and
# prints the worst slacks, the worst setup and hold paths, and the pins over the slew and capacitance
# limits. It is run through ORFS's "run" target, as flow/top/tree_timing.tcl is, with TIMING_ODB and
# TIMING_SPEF as absolute paths; it is not part of the build.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {TIMING_ODB TIMING_SPEF TIMING_ROOT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "routed timing: $name does not name a file"
  }
}
read_db $::env(TIMING_ODB)
cd $::env(TIMING_ROOT)
set ::clock_tree_built 1
read_sdc constraints/dpa_top.func.sdc
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $::env(TIMING_SPEF)
puts "routed timing: corner $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "routed timing: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
