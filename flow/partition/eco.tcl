# PARTITION ECO, SECOND STEP: THRESHOLD SWAPS FOR SLEW AND HOLD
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

source [file join [file dirname [file normalize [info script]]] .. scripts threshold_swaps.tcl]

lassign [slacks before] setup_before hold_before
set swaps [swap_for_slew 1]

# HOLD MARGIN FOR THE TOP
# Flat timing read lane 4's default_next[2] 3.3 to 5.3 ps worse at FF in each of the four instances
# than the block alone (run top-flat4). In context the block's first clock buffers hang on the top's
# trunk arm, whose 60 to 65 ps of wire delay lies after the last common pin and takes the 5% derate on
# both sides. Hold inside the block is therefore raised to 8 ps, 1.5 times the worst difference, and
# the clock port gets the 16 ps transition that the arm gives it at FF. The flow's extraction reads
# hold 4.9 ps above the partition's sign-off (8.17 against 3.26 ps at FF, run partition-final7), and
# flat timing still missed by 2.05 ps inside u_part1 (run top-flat7), so the margin taken here is
# 13 ps. We have not traced the gap between the two extractions. A cell on a path below the
# margin is swapped to the next slower threshold flavour, which keeps its footprint and pins, so the
# wires stand as routed. The launching register counts among the path's cells, since a scan link
# often has no other. Only cells with 60 ps of setup slack are taken.
set hold_margin 13.0
set setup_reserve 60.0
set_input_transition -min 16.0 [get_ports clk]

proc slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R {} L R SL L} $flavour]
  return [expr {$next eq "" ? "" : "$stem$next"}]
}

# Output pins of each path's data cells, by name, taken before any further timing query. A path
# starts with the clock tree to its launching register, or to the reference pin of its input port's
# delay, which must never be slowed. The list therefore restarts at a register's output and at a port.
proc path_outputs {path_ends} {
  set paths {}
  foreach path_end $path_ends {
    set outputs {}
    # The path lists its pins from the endpoint back.
    foreach pin [lreverse [[$path_end path] pins]] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        set outputs {}
        continue
      }
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF)} $master]} {
        set outputs [list $name]
      } elseif {[regexp {^(ICG|fakeram)} $master]} {
        set outputs {}
      } elseif {![regexp {^(clkbuf|delaybuf|clkload)} [get_full_name $inst]]} {
        lappend outputs $name
      }
    }
    lappend paths $outputs
  }
  return $paths
}

proc hold_candidate {outputs reserve taken} {
  set best ""
  set best_slack 0.0
  foreach name $outputs {
    set pin [get_pins $name]
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    if {[dict exists $taken $inst_name]} continue
    set master [get_property $inst ref_name]
    # The slow RVT Liberty lacks some arcs of these cells that the fast one has.
    if {[regexp {^(XOR|XNOR|HA)} $master] || [slower $master] eq ""} continue
    set setup [get_property $pin slack_max]
    if {$setup > $reserve && $setup > $best_slack} {
      set best $inst_name
      set best_slack $setup
    }
  }
  return $best
}

lassign [slacks "hold step, before"] setup_hold_before hold_hold_before
set hold_swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  puts "ECO hold round $round: [llength $path_ends] endpoints below $hold_margin ps"
  if {[llength $path_ends] == 0} break
  set taken {}
  foreach outputs [path_outputs $path_ends] {
    set name [hold_candidate $outputs $setup_reserve $taken]
    if {$name eq ""} continue
    dict set taken $name 1
  }
  if {[dict size $taken] == 0} {
    puts "ECO hold round $round: no cell left to swap"
    break
  }
  foreach name [dict keys $taken] {
    set master [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [slower $master]
    lappend hold_swaps [list $name $master [slower $master]]
  }
  puts "ECO hold round $round: [dict size $taken] cells swapped to a slower flavour"
}
set remaining {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend remaining [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
foreach entry $remaining {
  puts [format "ECO hold: %s stays at %.2f ps" {*}$entry]
}
puts "ECO hold: [llength $hold_swaps] cells swapped"

# Timing is computed again from scratch for the closing figures. After the flop swaps the incremental
# update read setup at -808 ps on 8 threads and +135.1 ps on 4, while the worst path that report_checks
# printed in the same session had +135.1 ps.
sta::delays_invalid
sta::arrivals_invalid
set misses [slew_misses]
if {[dict size $misses] > 0} {
  error "ECO: [dict size $misses] pins stay over the slew limit: [dict keys $misses]"
}
lassign [slacks after] setup_after hold_after
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
  error "ECO: the swaps cost slack below zero (setup $setup_before to $setup_after, hold $hold_before to $hold_after)"
}
puts "ECO: [llength $swaps] cells swapped, no pin over the slew limit"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
# The route stage's constraints are kept as they were, without the clock transition set above.
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "ECO done"
