# PARTITION ECO, SECOND STEP: THRESHOLD SWAPS FOR SLEW
# A pin over the slew limit on the routed partition gets a faster driver: the driving cell is swapped
# to the next faster threshold flavour of the same cell (R to L, L to SL). The flavours share the
# footprint and the pin shapes, so the wires stand as routed and only the GDS changes. The partition
# of run partition-final4 had one such pin, scan_output_buffer_10/A at 321.3 ps at SS against 320 ps,
# at the end of a 112 um wire from the last flop of scan chain 10; the flow's final report read the
# same 321.29 ps as sign-off, so the flow's extraction serves here without a margin.
#
# The script reads the routed database (5_3_fillcell.odb, which it never writes) and the parasitics
# that flow/partition/eco_extract.tcl extracted from it, and writes 5_4_eco.odb, which the make rule
# makes the route stage's result (5_route.odb) for the final stage. It stops without writing if a miss
# remains or if a swap costs setup or hold below zero.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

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

lassign [slacks before] setup_before hold_before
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
  dict for {inst_name reason} $drivers {
    set master [get_property [get_cells $inst_name] ref_name]
    set next [faster $master]
    if {$next eq ""} {
      error "ECO: $inst_name ($master) drives $reason and has no faster flavour"
    }
    replace_cell [get_cells $inst_name] $next
    lappend swaps [list $inst_name $master $next]
    puts "ECO round $round: $inst_name $master -> $next for [lindex $reason 0] at [lindex $reason 1]"
  }
}

set misses [slew_misses]
if {[dict size $misses] > 0} {
  error "ECO: [dict size $misses] pins stay over the slew limit: [dict keys $misses]"
}
lassign [slacks after] setup_after hold_after
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  error "ECO: the swaps cost slack below zero (setup $setup_before to $setup_after, hold $hold_before to $hold_after)"
}
puts "ECO: [llength $swaps] cells swapped, no pin over the slew limit"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "ECO done"
