# Pins over their slew limit at any corner, from the checker's own report. Every line that names a
# violation must parse, and the parsed pins must number what the checker counts.
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      error "ECO: unparsed slew report line: $line"
    }
    dict set pins $pin [list $limit $slew]
  }
  set count [sta::max_slew_violation_count]
  if {[dict size $pins] != $count} {
    error "ECO: the slew report names [dict size $pins] pins, the checker counts $count"
  }
  return $pins
}

proc slacks {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO %s: setup %.2f ps, hold %.2f ps" $label $setup $hold]
  return [list $setup $hold]
}

# The next faster flavour of a master, or nothing
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  return $stem$next
}

# SLEW SWAPS
# The driver of each pin over the limit takes the next faster flavour, in up to two rounds. The
# flavours share the footprint and the pin shapes, so the wires stand as routed. With strict set, a
# driver without a faster flavour stops the script; otherwise it is listed and left.
proc swap_for_slew {strict} {
  set swaps {}
  for {set round 1} {$round <= 2} {incr round} {
    set misses [slew_misses]
    puts "ECO round $round: [dict size $misses] pins over the slew limit"
    if {[dict size $misses] == 0} break
    set drivers {}
    dict for {name figures} $misses {
      lassign $figures limit slew
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        error "ECO: $name ($slew over $limit) has no single driving cell pin"
      }
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] "$name $slew"
    }
    set count 0
    dict for {inst_name reason} $drivers {
      set master [get_property [get_cells $inst_name] ref_name]
      set next [faster $master]
      if {$next eq ""} {
        if {$strict} {
          error "ECO: $inst_name ($master) drives $reason and has no faster flavour"
        }
        puts "ECO round $round: $inst_name ($master) drives [lindex $reason 0] at [lindex $reason 1] and has no faster flavour"
        continue
      }
      replace_cell [get_cells $inst_name] $next
      lappend swaps [list $inst_name $master $next]
      incr count
      puts "ECO round $round: $inst_name $master -> $next for [lindex $reason 0] at [lindex $reason 1]"
    }
    if {$count == 0} break
  }
  return $swaps
}
