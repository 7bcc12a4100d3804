# TRIAL: HOLD MARGIN OUT OF THE PARTITIONS
# Counts the endpoints under the hold repair margin (10 ps) with the partitions' clock pin uncertainty
# alone, with run main-full2's 8 ps of hold uncertainty on the top clock pins that partition outputs
# reach, and with the early derate of flow/top/eco_hold.tcl on the partitions instead, without
# repairing. Run through the flow's 'run' target in a work area of its own, with TEST_ODB and TEST_SDC
# naming a database and its constraints in its results folder, TEST_SPEF an extraction there or empty
# for placement estimates, and DERATE_TCL the derate part of flow/top/eco_hold.tcl (from
# 'proc partition_output_hold' to the line that prints the derate), cut out by awk. Record "Top hold
# margin out of the partitions".
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TEST_ODB) $::env(TEST_SDC)
set_propagated_clock [all_clocks]
if {$::env(TEST_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TEST_SPEF)
  }
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set margin 10.0
proc under {label margin} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  set scan 0
  set names {}
  foreach path $paths {
    set ep [get_full_name [get_property $path endpoint]]
    lappend names $ep
    if {[string match */SI $ep]} { incr scan }
  }
  puts "SCHEME $label: [llength $paths] endpoints under $margin ps hold slack, $scan of them SI pins"
  return $names
}
set none [under none $margin]
foreach c [get_cells u_part*] { puts "CELL [get_full_name $c] [get_property $c ref_name]" }
set_clock_uncertainty -hold 29.0 [get_pins u_part*/clk]
set base [under base $margin]
set receivers {}
set outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
foreach path [find_timing_paths -from $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell eq "" || [string match u_part* [get_full_name $cell]]} continue
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$clock_pin ne ""} { dict set receivers [get_full_name $clock_pin] $clock_pin }
  }
}
puts "receivers [dict size $receivers]"
set_clock_uncertainty -hold 16.0 [dict values $receivers]
set unc [under uncertainty $margin]
foreach ep $unc { if {$ep ni $base} { puts "UNC-ONLY $ep" } }
unset_clock_uncertainty -hold [dict values $receivers]
source $::env(DERATE_TCL)
set der [under derate $margin]
foreach ep $der { if {$ep ni $base} { puts "DER-ONLY $ep" } }
set_timing_derate -early -cell_delay 0.95 $partitions
unset_clock_uncertainty -hold [get_pins u_part*/clk]
under restored $margin
write_sdc -no_timestamp $::env(RESULTS_DIR)/hold_margin_restored.sdc
