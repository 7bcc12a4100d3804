# TOP ECO, THIRD STEP: THRESHOLD SWAPS FOR SLEW
# The links in the centre and over the partitions still detour after the second step's route (net8809:
# 277 um of wire, five layers, for pins 54 um apart, run top-signoff8), so a repeater planned for the
# straight wire drives far more. Each pin still over the slew limit gets a faster driver here, which
# keeps the wires as routed. A pin whose driver has no faster flavour is listed and left to sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_hold.odb 5_5_eco_hold.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_hold.spef
}
source [file join [file dirname [file normalize [info script]]] .. scripts threshold_swaps.tcl]

lassign [slacks before] setup_before hold_before
set swaps [swap_for_slew 0]

# Timing is computed again from scratch for the closing figures, as in the partition's ECO, whose
# incremental update once read a false setup miss after its swaps.
sta::delays_invalid
sta::arrivals_invalid
set misses [slew_misses]
lassign [slacks after] setup_after hold_after
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  error "ECO: the swaps cost slack below zero (setup $setup_before to $setup_after, hold $hold_before to $hold_after)"
}
puts "ECO: [llength $swaps] cells swapped, [dict size $misses] pins stay over the slew limit"
dict for {name figures} $misses {
  puts "ECO: $name stays at [lindex $figures 1] ps (limit [lindex $figures 0] ps)"
}
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_swap.odb
file copy -force $::env(RESULTS_DIR)/5_5_eco_hold.sdc $::env(RESULTS_DIR)/5_6_eco_swap.sdc
puts "ECO done"
