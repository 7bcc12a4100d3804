# CLOCK PATH TO ONE REGISTER ON A ROUTED TOP
# Prints the path to CLOCK_PATH_PIN (a register's data pin) with its clock paths expanded, at the
# one corner in CORNERS, and the nets named in CLOCK_PATH_NETS. Run through ORFS's "run" target as
# flow/top/routed_timing.tcl is, with TIMING_ODB, TIMING_SPEF and TIMING_ROOT, and CLOCK_PATH_CHECK
# set to min or max. It ran at commit 7bc8c7e on main-full9's first ECO step (min, FF, to
# u_merge.g_receive[3].receive_word[36]) and final database (max, SS, to u_merge.out_data[441]).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
cd $::env(TIMING_ROOT)
set ::clock_tree_built 1
read_sdc constraints/dpa_top.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner [lindex $::env(CORNERS) 0] $::env(TIMING_SPEF)
report_checks -path_delay $::env(CLOCK_PATH_CHECK) -to [get_pins $::env(CLOCK_PATH_PIN)] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
foreach name $::env(CLOCK_PATH_NETS) {
  report_net -digits 1 $name
}
