# TRUNK RULE
# The trunk takes back its double-width, double-spacing rule before the repair, because the rule makes
# the trunk about 29 ps faster at FF. Repaired without it, the up-links missed hold by 8.9 ps at FF once
# the rule was back (run top-grt8).
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "route repair: the clock_trunk rule is missing"
}
foreach name $::trunk_nets {
  [$block findNet $name] setNonDefaultRule $rule
}

# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair in this step is skipped. Its legalisation moves a cell at most 27 um, while the
# repeaters that repair_design puts on the outer links over the inner partitions lie up to 70 um from a
# channel, so it stopped on 17 of them (DPL-0036, run top-grt3). The same repair runs here with the
# placement stage's displacement limits, which the flow clears before this step, and the nets that move
# are routed again.
set displacement {100 70}
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold repair may use the HB delay cells here too, as after the tree.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK NETS
# The local tree's nets are clock nets again.
foreach name $::clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
  }
}
puts "Trunk rule on [llength $::trunk_nets] nets, [llength $::clock_nets] clock nets restored"
