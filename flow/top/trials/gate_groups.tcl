# GATE GROUPS ON A ROUTED DATABASE
# Prints, for each clock gate, its group's mean register arrival at SS against the mean of all the
# top's registers, its register count, the arrivals at its CLK and GCLK pins, the net that feeds it
# and its clock pin's slew, into GROUPS_OUT. Run through ORFS's "run" target with GROUPS_ODB (a
# results file name), GROUPS_SDC and GROUPS_SPEF (in the results folder) and CORNERS = slow fast.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GROUPS_ODB) $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]
set here [file dirname [file normalize [info script]]]
source [file join $here .. clock_balance.tcl]
source [file join $here clock_gate_balance.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(GROUPS_SPEF)
}

lassign [balance_gate_groups] target means counts
puts [format "Gate groups: mean register %.1f ps, farthest group %.1f ps from it" $target [balance_spread $means $target]]
set out [open $::env(GROUPS_OUT) w]
dict for {name mean} $means {
  set pin [get_pins $name/CLK]
  puts $out [format "%s %.1f %d %.1f %.1f %s %.1f" $name [expr {$mean - $target}] [dict get $counts $name] \
    [balance_arrival $name/CLK] [balance_arrival $name/GCLK] [get_full_name [get_nets -of_objects $pin]] \
    [get_property $pin slew_max]]
}
close $out
