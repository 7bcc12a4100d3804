# MODE
# The mode files name func or shift. The flow reads this file alone and runs one merged mode at the
# functional period with scan_en left free, so that shift paths are repaired for hold as well.
if {![info exists ::timing_mode]} {
  set ::timing_mode flow
}

# CLOCK
set period [dict get {func 1176 shift 10000 flow 1176} $::timing_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$::timing_mode eq "func"} {
  # scan_en holds the scan flops on their functional input and the clock gates on their enables.
  set_case_analysis 0 [get_ports scan_en]
}
if {$::timing_mode eq "shift"} {
  # scan_en holds every scan flop on its chain and every clock gate open, so all registers shift.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The lane SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORTS
set down_inputs [get_ports {dn_valid dn_kind* dn_lane* dn_slot dn_last dn_bytes* dn_data*}]
set down_outputs [get_ports {dn_credit* dn_config_credit}]
set up_inputs [get_ports up_credit]
set up_outputs [get_ports {up_valid up_data*}]
set reset_inputs [get_ports rst_n]
set scan_enable [get_ports scan_en]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set inputs [concat $down_inputs $up_inputs $reset_inputs $scan_inputs]
set outputs [concat $down_outputs $up_outputs $scan_outputs]

# DRIVERS AND LOADS
# The block's views leave every driving cell out, because write_timing_model counts a port's driving
# cell into each of its arcs: with the input drivers the views' input hold arcs read 3.5 to 4.8 ps
# shorter (run views-nodrive). The merged mode, which the flow runs, leaves the clock's driving cell
# out as well.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs $scan_enable]
}
set_load 5.0 $outputs
if {$::timing_mode ne "flow" && ![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# PORT BUDGETS
# Every partition port is registered next to its pin, on both sides of the link. The outside part of a
# path (the top's clock-to-output and the wire across the top) gets 60% of the functional period, and the
# inside keeps 435 ps after uncertainty for its pin buffer and register. The figures are absolute, so they
# hold in the shift mode too, and one set serves all four instances, mirrored or not.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 706 $inputs
set_input_delay {*}$outside -min 0 $inputs
# In the merged mode scan_en has no budget. Both sign-off modes hold it, and it only has to settle
# between shift and capture, so the functional period does not bind its tree.
if {$::timing_mode ne "flow"} {
  set_input_delay {*}$outside -max 706 $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
}
set_output_delay {*}$outside -max 706 $outputs
set_output_delay {*}$outside -min 0 $outputs
