# LIBRARIES AND DATABASE
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set code [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {L R SL} {
  foreach file [glob $nldm/asap7sc7p5t_*_${flavour}VT_${code}_nldm_*] {
    read_liberty $file
  }
}
read_liberty $nldm/fakeram_256x64.lib
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [info script]] .. flow scripts wire_rc.tcl]
  estimate_parasitics -placement
}

# REGISTER ARRIVALS
# Each register's latency is taken midway between its early and late arrival, as the port budgets take it.
source /opt/signoff/sdc.tcl
set latencies [dict get [::clock_arrival::latencies] clk]
set groups {}
set lanes {}
dict for {pin corners} $latencies {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set name [get_full_name $pin]
  if {[string match fakeram* $cell]} {
    dict set srams $name $time
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend groups [expr {[string match *clk_regs* $net] ? "free-running" : "gated"}] $time
  dict lappend groups all $time
  if {[regexp {^gen_lane\[([0-9]+)\]} $name -> lane] && [string match *clk_regs* $net]} {
    dict lappend lanes $lane $time
  }
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%5d registers, min %6.1f, mean %6.1f, max %6.1f, spread %5.1f ps" $count \
    [lindex $values 0] [expr {$sum / $count}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

puts "Clock record, corner $corner, [file tail $::env(CLOCK_ODB)]"
foreach group {all free-running gated} {
  puts [format "%-13s %s" $group [summary [dict get $groups $group]]]
}

# SRAM CLOCK PINS
# Each lane SRAM against the free-running registers of its own lane.
dict for {name time} $srams {
  regexp {^gen_lane\[([0-9]+)\]} $name -> lane
  set registers [lsort -real [dict get $lanes $lane]]
  set sum 0.0
  foreach value $registers {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts [format "%-55s %6.1f ps, %5.1f ps ahead of its lane's free-running registers" $name $time [expr {$mean - $time}]]
}

# CLOCK PORT AND ITS LOADS
# Flat timing compares its partition arrivals with these. The cells on the clock port's net stand in
# for the pin there, where a hierarchical pin has no arrival of its own.
sta::worst_slack_cmd max
proc rise_arrival {pin} {
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set all [dict get $groups all]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set rows [list [list port clk 1 [rise_arrival [sta::get_port_pin [get_ports clk]]]] [list registers all [llength $all] $mean]]
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  lappend rows [list "port load" [get_full_name $pin] 1 [rise_arrival $pin]]
}
foreach row $rows {
  puts [format "%-10s %-30s %5d %6.1f ps" {*}$row]
}
if {[info exists ::env(CLOCK_CSV)]} {
  set csv [open $::env(CLOCK_CSV) w]
  puts $csv "kind,name,pins,arrival_ps"
  foreach row $rows {
    puts $csv [join [lreplace $row 3 3 [format %.2f [lindex $row 3]]] ,]
  }
  close $csv
}
