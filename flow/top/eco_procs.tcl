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
# detailed router; with "changed", the detailed router routes only the nets without wires.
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

  # Changed links over the partitions are held on M6 and M7 (flow/top/long_links.tcl).
  set held [hold_long_links [dict values $nets]]
  puts "ECO $label: [llength $held] changed links over the partitions held on M6 and M7"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${label}.rpt
  release_long_links $held
  if {$scope eq "all"} {
    set unwired 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
      }
    }
    puts "ECO $label: wires of $unwired signal nets taken off for the detailed router"
  }

  # The router writes its last violations to the report; the ECO stops unless there are none.
  set drc_report $::env(REPORTS_DIR)/5_${label}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_${label}.log -verbose 1
  if {![file exists $drc_report]} {
    error "ECO $label: the detailed router wrote no violation report"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0} {
    error "ECO $label: $violations routing violations remain (see $drc_report)"
  }
  if {![design_is_routed]} {
    error "ECO $label: the design has unrouted nets"
  }
  puts "ECO $label: detailed route without violations"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

