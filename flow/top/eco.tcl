# ECO ON THE ROUTED TOP
# The last slew, capacitance, clock slew and hold misses are repaired on the routed database, with the
# parasitics extracted from its wires rather than estimated. The script reads the route stage's
# 5_3_fillcell.odb, which it never writes, and writes 5_4_eco.odb, which the make rule then makes the
# route stage's result (5_route.odb) for the final stage. A database without misses is written as it
# is. Otherwise only new and resized cells move, the global router routes the changed nets again, and
# the detailed router routes every signal net again from the guides. Asked to route only the nets whose
# wires were taken off, the detailed router routed all of them again over their old wires (671,147
# violations a fifth of the way through its first pass, on the database of run top-route1), so every
# signal net loses its wires first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
source [file join [file dirname [file normalize [info script]]] long_links.tcl]
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]

# WIRES OF CHANGED NETS
# The nets that the repair changes are estimated from placement, and the links that the ECO of run
# top-eco4 buffered came out of routing far longer and more resistive than that estimate: detoured
# round the partitions and along the north edge on the lower metals. Over the pins' Manhattan
# distance, the six worst links had 1.2 to 2.3 times the estimate's resistance and 1.7 to 2.1 times
# its capacitance, and 2.6 to 3.9 times its product (sign-off parasitics of run top-signoff5; net7416:
# 12.1 kohm and 49.2 fF between repeaters 166 um apart). Their receivers read up to 826 ps of slew at
# SS against the 320 ps limit. The ECO therefore estimates signal wires at twice the platform's
# resistance and capacitance per micron (3.23151E-02 and 1.73323E-01 in its setRC.tcl), four times
# the product, so that repeaters are spaced for the routed wire. Nets that the repair leaves alone keep
# the extraction.
set_wire_rc -signal -resistance 6.46302E-02 -capacitance 3.46646E-01

# Sign-off holds every register, clock gate and macro clock pin to 60 ps of slew at TT. On the top's
# leaf nets the slew is set by the wire, and the slow corner reads within 3 ps of TT (run top-signoff4's
# database: 142.4 ps at SS against 139.4 ps at TT on the worst pin), so the slow corner is read with
# 5 ps in hand.
set clock_slew_limit 55.0

# Register and clock gate clock pins, which sign-off counts. The trunk's ends at the partitions' and
# SRAMs' clock pins read 110 to 114 ps at SS here, within 60 ps at TT, and are left to the trunk.
proc clock_sinks {} {
  return [get_pins -quiet -hierarchical */CLK]
}

# Clock sink pins over the limit, by the net that drives them
proc clock_slew_misses {} {
  global clock_slew_limit
  set misses {}
  foreach pin [clock_sinks] {
    if {[get_property $pin direction] ne "input"} continue
    # In the user time unit, ps for this kit
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
      dict lappend misses [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

proc summary {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "ECO $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  set misses [clock_slew_misses]
  set pins 0
  foreach net [dict keys $misses] {
    foreach miss [dict get $misses $net] {
      lassign $miss pin slew
      incr pins
      puts [format "ECO %s: clock pin %s %.1f ps on %s" $label $pin $slew $net]
    }
  }
  puts "ECO $label: $pins clock pins over $::clock_slew_limit ps"
  return $pins
}

extract 5_eco_before
set clock_misses [summary "before"]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $clock_misses}]
if {[worst_slack -min] < 0} {
  incr misses
}
if {[worst_slack -max] < 0} {
  incr misses
}
if {$misses == 0} {
  puts "ECO: no slew, capacitance, clock slew, setup or hold miss; the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  puts "ECO done"
  exit
}

set before [cells_before]
remove_fillers
global_route -start_incremental

# STAGING SRAM CLOCKS (flow/top/clock_balance.tcl), before the repairs, which then see the new
# arrivals. A new buffer leaves nets marked for a parasitics update, on which repair_design stops
# (EST-0104, trial top-balance1), so the estimate is made again after them and the extraction read
# over it, which leaves the new clock nets without wire of their own until the closing extraction.
set sram_buffers [balance_srams]
if {$sram_buffers > 0} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
  }
}

# CLOCK SLEW
# A clock net whose far sinks see a slow edge gets a copy of its driver beside them, fed from the
# driver's own input, which drives those sinks alone, so that they keep about the arrival that they
# had. A buffer in front of the sinks, as before, moved them later by its whole delay: in run
# main-full1 the one in front of u_merge.g_receive[2]'s clock gate (59.8 ps at its clock pin against
# 55 ps) made its 128 registers the design's latest clock pins at SS (494.2 ps, 41 ps after the top's
# mean), which set the clock record's skew and the one hold miss of the top. A net whose driver is
# not a buffer, such as a clock gate's output, still gets a buffer.
set units [$block getDbUnitsPerMicron]
set index 0
set misses [clock_slew_misses]
foreach net_name [dict keys $misses] {
  set pins {}
  set xs 0.0
  set ys 0.0
  foreach miss [dict get $misses $net_name] {
    set pin [get_pins [lindex $miss 0]]
    lappend pins $pin
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set count [llength $pins]
  set location [list [expr {$xs / $count}] [expr {$ys / $count}]]
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  set driver [balance_driver $db_net]
  set feed "NULL"
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  if {$feed ne "NULL"} {
    set copy [odb::dbInst_create $block [$driver getMaster] clock_slew_buf_$index]
    set net [odb::dbNet_create $block clock_slew_net_$index]
    $net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
    $copy setPlacementStatus PLACED
    puts "ECO: clock slew: copy $index of [$driver getName] ([[$driver getMaster] getName]) at $location for $count pins of $net_name, fed from [$feed getName], new net [$net getName]"
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location $location -buffer_name clock_slew_buf_$index -net_name clock_slew_net_$index
    # The new net is the one that now reaches the first load.
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $net setSigType CLOCK
    puts "ECO: clock slew buffer $index at $location for $count pins of $net_name, new net [$net getName]"
  }
  incr index
}
if {$index > 0} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
  }
}

# REPAIR
# repair_design keeps the margins of the earlier stages. Loading the database does not apply the flow's
# dont-use list, which the flow's own steps set before each repair: without it, repair_design chose the
# HB1xp67 delay cell as a repeater on a link of 80 fF (run top-eco2). Hold is then repaired with the HB
# delay cells, as after the tree and at global route. Setup is not repaired here: it passed by 41.3 ps
# at sign-off before the ECO (run top-signoff5), the doubled wire estimate reads changed nets slower
# than they route, and a setup move with the incremental global route open stopped the ECO on a trial
# (GRT-0703, no segment connects to the pin position). The closing extraction reports setup.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
place_and_route $before eco all
# The database is written before the extraction, as the flow's final stage does: extraction reorders a
# routed net's wires in place, and that is not known to keep their shapes (OpenROAD issue 11471).
write_result 5_4_eco

extract 5_eco_after
summary "after"

puts "ECO done"
