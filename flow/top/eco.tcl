# ECO ON THE ROUTED TOP
# The last slew, capacitance and hold misses are repaired on the routed database, with the parasitics
# extracted from its wires rather than estimated. The script reads the route stage's 5_route.odb and
# writes 5_4_eco.odb, which the final stage does not read yet. A database without misses is written
# as it is. Otherwise only new and resized cells move, the global router routes the changed nets
# again, and the detailed router routes every signal net again from the guides. Asked to route only
# the nets whose wires were taken off, the detailed router routed all of them again over their old
# wires (671,147 violations a fifth of the way through its first pass, on the database of run
# top-route1), so every signal net loses its wires first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corners $::env(CORNERS)

proc extract {name} {
  global corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  # Each corner reads the extraction, so that the fast corner does not keep its estimate.
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc summary {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "ECO $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

extract 5_eco_before
summary "before"
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[worst_slack -min] < 0} {
  incr misses
}
if {[worst_slack -max] < 0} {
  incr misses
}
if {$misses == 0} {
  puts "ECO: no slew, capacitance, setup or hold miss; the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  puts "ECO done"
  exit
}

# CELLS BEFORE THE REPAIR
# Fill cells are left out, since they are removed and placed again anyway.
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# REPAIR
# repair_design keeps the margins of the earlier stages. Hold is repaired with the HB delay cells, as
# after the tree and at global route.
repair_design_helper
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that kept its master is locked while the detailed placer legalises the others.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every signal net on a cell that is new, resized or moved loses its wires.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved, $removed removed; [dict size $nets] nets changed"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: wires of $unwired signal nets taken off for the detailed router"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract 5_eco_after
summary "after"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "ECO done"
