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
# The clock pins of the top's registers and SRAMs that a partition output reaches therefore carry 8 ps
# of hold uncertainty on top of the constraints' 8 ps while hold is repaired, and it is taken off with
# the other.
set receivers {}
set outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
foreach path [find_timing_paths -from $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell eq "" || [string match u_part* [get_full_name $cell]]} continue
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$clock_pin ne ""} {
      dict set receivers [get_full_name $clock_pin] $clock_pin
    }
  }
}
if {[dict size $receivers] == 0} {
  error "ECO hold: no top register is reached from a partition output"
}
set receiver_pins [dict values $receivers]
puts "ECO hold: [dict size $receivers] clock pins of the top reached from partition outputs carry 16.0 ps of hold uncertainty"
set_clock_uncertainty -hold 16.0 $receiver_pins
repair_timing_helper -hold
unset_clock_uncertainty -hold [get_pins u_part*/clk]
unset_clock_uncertainty -hold $receiver_pins
place_and_route $before eco_hold all
write_result 5_5_eco_hold

extract 5_eco_hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO hold: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
puts "ECO done"
