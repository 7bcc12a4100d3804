# The extracted parasitics stand for every net that the repair leaves alone. A net that it changes is
# estimated from placement: without an estimate set, the repair took new and changed nets as having no
# wire (EST-0027), and 392 repeaters on the long links came out too small for their routed wires (run
# top-eco2: 395 slew and 136 capacitance misses and setup -218.5 ps after routing).
proc extract {name} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  # Each corner reads the extraction, so that the fast corner does not keep its estimate.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# DATABASE AND CONSTRAINTS
# A trial of this script stopped right after its first write with 'can't read "e_db": no such
# variable' and no other message, although the database had been written in full (run
# top-ecotest1, after 52 minutes of detailed routing). The write is therefore caught and its trace
# printed. The database is written again through the database command underneath, and the final
# stage, which reads it, fails on a damaged file.
proc write_result {stem} {
  set path $::env(RESULTS_DIR)/$stem.odb
  if {[catch {write_db $path} message]} {
    puts "ECO: write_db stopped: $message"
    puts $::errorInfo
    file delete -force $path
    if {[catch {odb::write_db [ord::get_db] $path} message]} {
      puts "ECO: odb::write_db stopped: $message"
      puts $::errorInfo
    }
  }
  if {![file exists $path] || [file size $path] == 0} {
    error "ECO: no database written at $path"
  }
  puts "ECO: database written ([file size $path] bytes)"
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc
}

# CELLS BEFORE A REPAIR
# Fill cells are left out, since they are removed and placed again anyway.
proc cells_before {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# PLACEMENT AND ROUTING OF A REPAIR
# Every cell that kept its master is locked while the detailed placer legalises the others. The new
# repeaters of the outer links lie over the partitions, as in the flow, and take the flow's
# displacement limit to reach a channel: with the default, 11 of them found no row (DPL-0034, run
# top-eco3). Every signal net on a cell that is new, resized or moved loses its wires, the global
# router routes those nets again. With scope "all", every signal net then loses its wires for the
# detailed router; with "changed", the detailed router routes only the nets without wires. With
# "changed_or_keep" it does so too, but a route that cannot finish or ends with violations is given
# up, and the procedure returns 0, so that the caller keeps the database it read; otherwise it returns
# 1. No step uses "changed_or_keep" now: on the top's second step's database the route of 231 changed
# nets ended with 1,007 violations along the north strip after 64 iterations (run main-full1, record
# "Top ECO, third step").
proc place_and_route {before label scope} {
  set block [ord::get_db_block]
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
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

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
  puts "ECO $label: $changed cells new, resized or moved, $removed removed; [dict size $nets] nets changed"

  # Changed links over the partitions are held on M6 and M7 (flow/top/long_links.tcl). Changed clock
  # nets below the trunk are routed on every layer, typed as signals for the global route, because
  # held on the clock layers beside those links they detoured: in run main-full8, delaynet_3_clk went
  # from 140 to 380 um of M6 and M7 and its seven leaf buffers' inputs from 115 to 524 ps of slew,
  # which set the first step's worst setup (-118.8 ps) and hold (-188.8 ps) paths.
  set held [hold_long_links [dict values $nets]]
  puts "ECO $label: [llength $held] changed links over the partitions held on M6 and M7"
  set freed {}
  foreach net [dict values $nets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [string match clk_tap_* $name] || \
        [string match clk_trunk_* $name] || $net in $held} continue
    $net setSigType SIGNAL
    lappend freed $net
  }
  puts "ECO $label: [llength $freed] changed clock nets routed on every layer"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${label}.rpt
  release_long_links $held
  foreach net $freed {
    $net setSigType CLOCK
  }
  if {$scope eq "all"} {
    take_off_all_wires $label
  }

  # The router writes its last violations to the report; the ECO stops unless there are none.
  set drc_report $::env(REPORTS_DIR)/5_${label}_drc.rpt
  file delete $drc_report
  # Routing only the changed nets, the router can stop on a pin that it finds no access point for, on a
  # net that the repair did not touch (DRT-1231, trials top-ecohold1, 2 and 5: a scan enable pin of an
  # unchanged register, whatever the ECO changed). The wires of every net on the cells within 5 um of
  # that pin are then taken off too, so that the wires round the pin are laid anew, and the route
  # starts again, up to three times in all. With "changed_or_keep", a route that still stops, stops
  # again on the same pin or stops for another reason is given up.
  # A stopped command leaves only its message number (DRT-1231) as the Tcl error, so the router's
  # output is copied to a string as well as to the log, and the pin is read from there.
  set stopped_pins {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set stopped [catch {detailed_route -output_drc $drc_report \
      -output_maze $::env(RESULTS_DIR)/maze_${label}.log -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]
    set output [utl::teeStringEnd]
    if {!$stopped} break
    file delete $drc_report
    if {$scope eq "all"} {
      error $message
    }
    set pin ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin
    if {$pin ne "" && $pin ni $stopped_pins && $attempt < 3 \
        && ![catch {free_pin_surroundings $pin 5.0} freed]} {
      lappend stopped_pins $pin
      puts "ECO $label: no access point for $pin (attempt $attempt); wires of $freed nets round it taken off, routing again"
      continue
    }
    if {$scope ne "changed_or_keep"} {
      error $message
    }
    puts "ECO $label: the route of the changed nets stopped after $attempt attempts ($message); given up"
    return 0
  }
  if {![file exists $drc_report]} {
    error "ECO $label: the detailed router wrote no violation report"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0 && $scope eq "changed_or_keep"} {
    puts "ECO $label: the route of the changed nets ended with $violations violations (see $drc_report); given up"
    return 0
  }
  # The router stops after DETAILED_ROUTE_END_ITERATION passes. Violations that it leaves are written
  # down and left to sign-off's design rule check: taking off the wires round them and routing those
  # nets again made the router route the whole top again in its first pass and stop on a pin without
  # access point (DRT-1231), in trial route-cleanup1 on main-full8's routed database.
  if {$violations > 0} {
    puts "ECO $label: WARNING: $violations routing violations remain after\
      $::env(DETAILED_ROUTE_END_ITERATION) passes (see $drc_report)"
  }
  if {![design_is_routed]} {
    error "ECO $label: the design has unrouted nets"
  }
  if {$violations == 0} {
    puts "ECO $label: detailed route without violations"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return 1
}


# Every signal net loses its wires for the detailed router, after the trunk's arms get their guides.
proc take_off_all_wires {label} {
  guide_trunk_arms
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "ECO $label: wires of $unwired signal nets taken off for the detailed router"
}

# The wires of every signal net on a cell within a distance (um) of a pin's cell come off. Returns how
# many nets lost wires.
proc free_pin_surroundings {pin distance} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: the router named pin $pin, which is not in the database"
  }
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set box [[$iterm getInst] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set freed 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  return $freed
}

# TRUNK ON M6 AND M7
# The global router keeps a clock net to the clock layers, M6 and M7, only when no pin on it is a
# register clock pin, and the partition's view makes its clk pin one. Each arm from a tap buffer to a
# partition's clock pin is therefore routed as a signal: on the release run's database three of the four
# arms ran along the strip over the partitions' north edge on M4, one of them 38 um on M2, while the
# arm to u_part1 took M6 and M7. The arms' wire delay spread 23.6 to 39.1 ps at FF, which put u_part2's
# clock pin 16.4 ps behind u_part1's and its registers at the late end of the skew at FF (run
# release-1.0, trace in the run record "Clock trunk arms"). The two branches from the port's drivers to
# the tap buffers kept the global router's guides, one routing cell high, and in run main-full6 the
# east branch's guides ran through the north strip, where the down-links' wires hold the M6 tracks:
# after the first ECO step the branch left M6 three times (at x 436, 537 and 583 to 586 um, the last
# time down to 2.5 um of M2), with 49 vias against the west branch's 31, and reached its taps 6.7 ps
# later than the west branch at SS (record "Top hold margin out of the partitions", section "Run
# main-full6"). Before the router routes every net again, the guides of each arm and each branch are
# replaced by a path on the upper layers: the driver's output pin from M1 up, a band of M6 and M7 from
# the driver to its farthest load 13 cells of the routing grid high under the die's north edge, and a
# column at each load, on M5 and M6 for a partition's pin and from M1 up for a tap buffer's input.
proc snap {value cell origin} {
  return [expr {$origin + (($value - $origin) / $cell) * $cell}]
}

proc guide_trunk_arms {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die_top [[$block getDieArea] yMax]
  set arms 0
  set branches 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clk_tap_* $name] && ![string match clk_trunk_* $name]} continue
    set old [$net getGuides]
    if {![llength $old]} {
      error "trunk: $name has no guides from the global router"
    }
    # The routing grid's cell size and origin, from the router's own guides on this net.
    set cell 0
    foreach guide $old {
      set box [$guide getBox]
      foreach size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] {
        if {$size > 0 && ($cell == 0 || $size < $cell)} { set cell $size }
      }
    }
    set origin_y [[[lindex $old 0] getBox] yMin]
    set ox [[[lindex $old 0] getBox] xMin]
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$iterm isOutputSignal]} {
        set driver [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list $x $y [[[$iterm getInst] getMaster] isBlock]]
      }
    }
    if {![llength $driver] || ![llength $sinks]} {
      error "trunk: $name lacks a driver or a load"
    }
    lassign $driver dx_low dy_low dx_high dy_high
    set dx0 [snap $dx_low $cell $ox]
    set dy0 [snap $dy_low $cell $origin_y]
    set dx1 [expr {[snap $dx_high $cell $ox] + $cell}]
    set dy1 [expr {[snap $dy_high $cell $origin_y] + $cell}]
    set band_low [expr {max(0, [snap $die_top $cell $origin_y] - 12 * $cell)}]
    set boxes {}
    # {layer via-layer box}: a guide on one layer, with the layer that its vias reach.
    foreach layer {M1 M2 M3 M4 M5 M6} up {M2 M3 M4 M5 M6 M7} {
      lappend boxes [list $layer $up $dx0 $dy0 $dx1 $dy1]
    }
    foreach layer {M5 M7} up {M6 M7} {
      lappend boxes [list $layer $up $dx0 [expr {min($dy0, $band_low)}] $dx1 $die_top]
    }
    # The band reaches from the driver to the farthest load; a column then rises from each load.
    set band_x0 $dx0
    set band_x1 $dx1
    foreach sink $sinks {
      set sx0 [snap [lindex $sink 0] $cell $ox]
      set band_x0 [expr {min($band_x0, $sx0)}]
      set band_x1 [expr {max($band_x1, $sx0 + $cell)}]
    }
    foreach layer {M6 M7} {
      lappend boxes [list $layer $layer $band_x0 $band_low $band_x1 $die_top]
    }
    foreach sink $sinks {
      lassign $sink sx sy block_pin
      set sx0 [snap $sx $cell $ox]
      set sy0 [snap $sy $cell $origin_y]
      if {$block_pin} {
        foreach layer {M5 M6} up {M6 M6} {
          lappend boxes [list $layer $up $sx0 [expr {min($sy0, $band_low)}] [expr {$sx0 + $cell}] $die_top]
        }
      } else {
        foreach layer {M1 M2 M3 M4 M5 M6} up {M2 M3 M4 M5 M6 M7} {
          lappend boxes [list $layer $up $sx0 $sy0 [expr {$sx0 + $cell}] [expr {$sy0 + $cell}]]
        }
        foreach layer {M5 M7} up {M6 M7} {
          lappend boxes [list $layer $up $sx0 [expr {min($sy0, $band_low)}] [expr {$sx0 + $cell}] $die_top]
        }
      }
    }
    $net clearGuides
    foreach entry $boxes {
      lassign $entry layer up x0 y0 x1 y1
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $up] \
        [odb::new_Rect $x0 $y0 $x1 [expr {min($y1, $die_top)}]] 0
    }
    if {[string match clk_tap_* $name]} {
      incr arms
    } else {
      incr branches
    }
  }
  if {$arms != 4 || $branches != 2} {
    error "trunk: expected 4 arm nets and 2 branch nets, found $arms and $branches"
  }
  puts "Trunk: guides of $arms arms and $branches branches replaced by M6 and M7"
}
