# TRIAL: ARRIVAL AT THE PARTITIONS' CLOCK PINS ON A ROUTED TOP
# Prints the rise arrival of the clock at the four partitions' clk pins for one corner (CLOCK_CORNER,
# slow or fast), on a routed database of the top (CLOCK_ODB) with its extraction (CLOCK_SPEF), the
# top's constraints (CLOCK_SDC) and the partition's views (VIEWS, a build/views folder). One corner is
# loaded per session, as sign-off loads them. It reads arrivals as scripts/clock_record.tcl does, with
# the sign-off command's clock arrival helper. Run by hand with openroad -no_init -threads 1 -exit;
# record "Top hold margin out of the partitions", section "Run main-full4".
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set code [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  foreach file [glob $nldm/asap7sc7p5t_*_${flavour}VT_${code}_nldm_*] {
    read_liberty $file
  }
}
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $::env(VIEWS)/dpa_partition_${corner}.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
proc rise_arrival {pin} {
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}
foreach name {u_part0/clk u_part1/clk u_part2/clk u_part3/clk} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "clock pins: $name is not in the database"
  }
  puts [format "CLKPIN %s %s %.1f" $corner $name [rise_arrival $pin]]
}
