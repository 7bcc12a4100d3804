# TOP ECO, SECOND STEP: SLEW AND HOLD ON THE ROUTED PARASITICS
# The first step repairs on estimates, with new nets at twice the platform's wire figures so that its
# repeaters are spaced for the routed wire, and then routes the whole top again. Its extraction read
# hold at -9.1 ps at FF and 37 slew misses (run top-signoff7), and repair_timing stopped on EST-0104
# when asked to repair again in that session. This step runs in a session of its own on the first
# step's database and extraction. Asked to route only the changed nets around the wires of the rest,
# the detailed router stopped on a scan-enable pin without an access point (DRT-1231, trials
# top-ecohold1 and top-ecohold2), so every signal net is routed again here too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir long_links.tcl]
source [file join $script_dir eco_procs.tcl]

# PARASITICS
# The estimate stands for the nets that the repair changes, the extraction for every other net. Fill
# cells come out and the incremental global route opens before the estimate: made after it, those
# changes left nets marked for an update, and repair_timing refused to start (EST-0104).
remove_fillers
global_route -start_incremental
set_wire_rc -signal -resistance 6.46302E-02 -capacitance 3.46646E-01
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO repair before: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# REPAIR
# Links whose routed wire detoured past what the first step planned get further repeaters, estimated
# at the first step's doubled wire figures. Hold is then repaired with the delay cells.
set before [cells_before]
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# HOLD INTO THE PARTITIONS
# A partition's Liberty view holds each input's hold time from the block's own clock and data delays,
# without the derate that flat timing puts on them. With views written without driving cells, the
# worst link into each partition read 17.6 to 20.6 ps better at the partition pins than in flat timing
# at FF (run views-nodrive: 96.7, 25.0, 34.0 and 67.3 ps against 78.8, 5.9, 16.4 and 46.7 ps), so while
# hold is repaired the partitions' clock pins carry 21 ps of hold uncertainty on top of the
# constraints' 8 ps. It is taken off again before the constraints are written.
set_clock_uncertainty -hold 29.0 [get_pins u_part*/clk]

# HOLD OUT OF THE PARTITIONS
# A view's clock-to-output arcs read hold better than flat timing too, by less: on the one link that
# missed in run main-full1, u_part2/up_data[114] into u_merge.g_receive[2], the top's sign-off read
# -1.2 ps at SS and +0.8 ps at FF where flat timing read -7.3 and -2.8 ps, a gap of 6.1 and 3.6 ps.
# Paths out of the partitions are therefore repaired with 8 ps in hand, the 6.1 ps gap with 2 ps more.
# Run main-full2 put that margin as hold uncertainty on the 624 top clock pins that a partition output
# reaches. Uncertainty on a clock pin covers every path that ends there, the scan links between those
# registers among them: on the tree stage's database of run main-full3, with placement estimates, it
# took 305 endpoints under the 10 ps repair margin, against 98 with the partitions' clock pin
# uncertainty alone, and 209 of them were scan inputs (u_merge.g_receive[*].receive_word[*]/SI)
# against 2. In main-full2 this step inserted 18 hold buffers
# (8 in main-full1), and eight of them, on scan links between u_merge.g_receive[3]'s registers in the
# crowded centre, were routed with detours and ended over their capacitance limit.
# The margin is now put on the paths out of the partitions alone: the partitions' own arcs take a
# smaller early derate than the constraints' 0.95 while hold is repaired, lowered in steps of 0.01
# until every endpoint that a partition output reaches has lost at least 8 ps of hold slack (0.91 and
# 8.7 ps on that database: 112 endpoints under the margin, 2 of them scan inputs, the 14 new ones data
# inputs of u_merge.g_receive[1]). The constraints' value is then put back on the partitions as an
# instance derate equal to the global one, which the written constraints list.
proc partition_output_hold {outputs} {
  set slacks {}
  foreach path [find_timing_paths -from $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# The partitions are found by their master: other cells take names that start with u_part too.
set partitions [get_cells -filter "ref_name == dpa_partition" *]
if {[llength $partitions] != 4} {
  error "ECO hold: expected 4 partitions, found [llength $partitions]"
}
set outputs [get_pins -of_objects $partitions -filter "direction == output"]
set hold_before [partition_output_hold $outputs]
if {[dict size $hold_before] == 0} {
  error "ECO hold: no endpoint is reached from a partition output"
}
set partition_derate 0.95
set least_loss 0.0
while {$least_loss < 8.0} {
  set partition_derate [expr {$partition_derate - 0.01}]
  if {$partition_derate < 0.80} {
    error "ECO hold: a partition derate of 0.80 takes only $least_loss ps off the paths out of the partitions"
  }
  set_timing_derate -early -cell_delay $partition_derate $partitions
  set hold_derated [partition_output_hold $outputs]
  set least_loss ""
  dict for {endpoint slack} $hold_before {
    if {![dict exists $hold_derated $endpoint]} {
      error "ECO hold: $endpoint is no longer reached from a partition output under the derate"
    }
    set loss [expr {$slack - [dict get $hold_derated $endpoint]}]
    if {$least_loss eq "" || $loss < $least_loss} {
      set least_loss $loss
    }
  }
}
puts [format "ECO hold: the partitions' early derate %.2f takes %.1f ps or more off the hold slack of the %d endpoints that partition outputs reach" \
  $partition_derate $least_loss [dict size $hold_before]]
repair_timing_helper -hold
unset_clock_uncertainty -hold [get_pins u_part*/clk]
set_timing_derate -early -cell_delay 0.95 $partitions
place_and_route $before eco_hold all
write_result 5_5_eco_hold

extract 5_eco_hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO hold: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
puts "ECO done"
