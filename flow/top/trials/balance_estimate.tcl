# GATE BALANCE ON PLACEMENT ESTIMATES
# Plans and applies the gate balance of flow/top/trials/clock_gate_balance.tcl on the route stage's
# database with every net estimated from placement, and prints the farthest gate group before and
# after. Run through ORFS's "run" target, with CORNERS = slow fast. The database is not written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set here [file dirname [file normalize [info script]]]
source [file join $here .. clock_balance.tcl]
source [file join $here clock_gate_balance.tcl]
estimate_parasitics -placement

lassign [balance_gate_groups] target means counts
puts [format "Estimate before: mean register %.1f ps, farthest group %.1f ps" $target [balance_spread $means $target]]

balance_apply [balance_plan]
estimate_parasitics -placement
lassign [balance_gate_groups] target means counts
puts [format "Estimate after: mean register %.1f ps, farthest group %.1f ps" $target [balance_spread $means $target]]
