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
# The staging SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORTS
set stream_inputs [get_ports {in_valid in_data* in_dest* in_last in_keep* out_ready}]
set stream_outputs [get_ports {in_ready in_slot_free* out_valid out_data* out_keep*}]
set reset_inputs [get_ports rst_n]
set scan_enable [get_ports scan_en]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set inputs [concat $stream_inputs $reset_inputs $scan_inputs]
set outputs [concat $stream_outputs $scan_outputs]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs $scan_enable]
set_load 5.0 $outputs

# SCAN PATHS ACROSS THE STRIP
# A partition's view times its scan_in and scan_out pins whatever scan_en is, although the chains only
# matter while shifting. The partitions' scan inputs and the top's scan outputs are therefore left out
# of the functional mode, and their setup is checked in the shift mode alone, at its own period. The
# merged mode still repairs their hold.
set scan_endpoints [concat [get_pins u_part*/scan_in*] $scan_outputs]
if {$::timing_mode eq "func"} {
  set_false_path -to $scan_endpoints
  # The top's own chains start at scan_in ports too, at the scan input of a top flop, which scan_en
  # at 0 holds on its functional input (proved by make top-scan-inputs). Their setup is checked in the
  # shift mode; the hold check stays, since the ports are clocked.
  set_false_path -setup -from $scan_inputs
}
if {$::timing_mode eq "flow"} {
  set_false_path -setup -to $scan_endpoints
  # As in the functional mode: the flow's merged mode runs at the functional period, at which the
  # top's scan inputs are false (make top-scan-inputs); their setup is the shift mode's, at its own
  # period. Timed here, the long scan-in links to the top's chains drew setup repair that sign-off
  # does not ask for (-47.3 ps on scan_in[61] in an ECO trial on run top-eco4's database).
  set_false_path -setup -from $scan_inputs
}

# PORT BUDGETS
# The stream ports get 530 ps outside, as the interface requires, and reset and scan ports take the
# same budget. The figures are absolute, so they hold in the shift mode as well.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 530 $inputs
set_input_delay {*}$outside -min 0 $inputs
# In the merged mode scan_en has no budget. Both sign-off modes hold it, and it only has to settle
# between shift and capture, so the functional period does not bind its tree.
if {$::timing_mode ne "flow"} {
  set_input_delay {*}$outside -max 530 $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
}
set_output_delay {*}$outside -max 530 $outputs
set_output_delay {*}$outside -min 0 $outputs
