source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set_propagated_clock [all_clocks]

proc add_clock_buffer {name net_name master x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_centre {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Slow-corner arrival of the clock's rising edge at a pin, in ps
proc rise_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set corners [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
  return [expr {[dict get $corners slow] * 1e12}]
}

proc register_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

proc behind_gate {driver} {
  while {$driver ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set driver [upper_driver $driver]
  }
  return 0
}

proc upper_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# TRUNK
# Each pair of partitions gets a tap midway between its clock pins, so its two arms are equally long.
# The branch drivers stand at the clock port, where the register tree also starts, and each drives
# one long wire to its tap. The tap is two buffers side by side, one for each arm: with one BUFx16f
# driving both arms and both partition pins (49 fF), the pins' slews were 77 to 140 ps at TT against
# sign-off's 60 ps clock slew limit (run top-signoff1).
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set row_y [expr {[[$block getCoreArea] yMax] / double($units) - 1.0}]
set ordered {}
foreach pin $::partition_clock_pins {
  lappend ordered [list [lindex [pin_centre $pin] 0] $pin]
}
set ordered [lsort -real -index 0 $ordered]
set trunk_nets {}
foreach side {west east} pair [list [lrange $ordered 0 1] [lrange $ordered 2 3]] offset {-1.5 1.5} {
  set branch [add_clock_buffer clkbuf_trunk_$side clk_trunk_$side BUFx24_ASAP7_75t_L [expr {$port_x + $offset}] $row_y $clock_net]
  lappend trunk_nets $branch
  set tap_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
  set tap_y [expr {[lindex [pin_centre [lindex $pair 0 1]] 1] - 2.0}]
  foreach entry $pair arm {0 1} shift {-1.0 1.0} {
    set tap [add_clock_buffer clkbuf_tap_${side}_$arm clk_tap_${side}_$arm BUFx24_ASAP7_75t_L \
      [expr {$tap_x + $shift}] $tap_y $branch]
    [lindex $entry 1] connect $tap
    lappend trunk_nets $tap
  }
  puts [format "Tap %s at %.1f um for %s" $side $tap_x \
    [join [lmap entry $pair {[[lindex $entry 1] getInst] getName}] " and "]]
}

# Wide wires at double spacing on the upper layers. The plan asks for double width, but the deck
# forbids even multiples of the minimum width on M6 and M7 (M6.W.3 and M7.W.3: 10 markers on the
# trunk in sign-off's drc of top-final1), so the trunk takes three times the width.
create_ndr -name clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# FREE-RUNNING BRANCH
# The tree builder counts the clock gates as macro sinks and pads the free-running register branch with
# delay buffers to meet them, which left those registers about 60 ps behind the gated ones. Delay
# buffers are taken off that branch, one at a time next to its first buffer, while that brings the two
# means closer.
proc branch_means {} {
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    set kind [expr {[string match *clk_regs* [get_full_name [get_nets -of_objects $pin]]] ? "free" : "gated"}]
    dict set sums $kind [expr {[dict get $sums $kind] + [dict get $corners slow]}]
    dict incr counts $kind
  }
  return [list [expr {[dict get $sums free] / [dict get $counts free] * 1e12}] \
    [expr {[dict get $sums gated] / [dict get $counts gated] * 1e12}]]
}

lassign [branch_means] free gated
puts [format "Branch means before: free %.1f ps, gated %.1f ps" $free $gated]
set first [$block findInst clkbuf_regs_0_clk]
while {$first ne "NULL"} {
  set delay [upper_driver $first]
  if {$delay eq "NULL" || ![string match delaybuf* [$delay getName]]} break
  set step [expr {[rise_arrival [$delay getName]/Y] - [rise_arrival [$delay getName]/A]}]
  if {$free - $gated < $step / 2} break
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts [format "Removed %s (%.1f ps) from the register branch" [$delay getName] $step]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  lassign [branch_means] free gated
}
puts [format "Branch means after: free %.1f ps, gated %.1f ps" $free $gated]

# SRAM CLOCK PINS
# Each staging SRAM gets a buffer of its own beside its clock pin, so that it needs no tree of its own.
# The buffer is fed from the tree above the nearest leaf buffer that drives free-running registers,
# and moved up that leaf's chain until the SRAM is clocked about 30 ps ahead of the mean register,
# which gives its inputs hold margin. Hung on a leaf's input net directly, a pin put a long, loaded
# branch on that net and was clocked 120 ps late.
set leaves {}
foreach driver [$block getInsts] {
  if {![string match clkbuf_leaf* [$driver getName]]} continue
  set registers 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && ![behind_gate $driver]} {
    lappend leaves $driver
  }
}
set sram_lead 30.0
set index 0
foreach pin $::sram_clock_pins {
  lassign [pin_centre $pin] pin_x pin_y
  set best_distance -1
  foreach driver $leaves {
    lassign [pin_centre [$driver findITerm A]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_driver $driver
    }
  }
  if {$best_distance < 0} {
    error "No free-running leaf buffer for [[$pin getInst] getName]"
  }
  set feed $best_driver
  set output [add_clock_buffer clkbuf_sram_$index clk_sram_$index BUFx4_ASAP7_75t_L $pin_x $pin_y \
    [[$feed findITerm A] getNet]]
  $pin connect $output
  set input [[$block findInst clkbuf_sram_$index] findITerm A]
  set sram_pin [[$pin getInst] getName]/clk
  estimate_parasitics -placement
  while {[rise_arrival $sram_pin] > [register_mean] - $sram_lead / 2 && [upper_driver $feed] ne "NULL"} {
    set feed [upper_driver $feed]
    $input disconnect
    $input connect [[$feed findITerm A] getNet]
    estimate_parasitics -placement
  }
  # Routing slows the register tree more than the SRAM's own short branch: in run main-full1 the four
  # SRAMs stood 26.2 to 33.4 ps ahead of the mean register after the tree and 41.2 to 50.6 ps ahead
  # on the final database at SS, 15.8 ps more on average, and at FF they were the design's earliest
  # clock pins, which set the clock record's skew there. So a delay buffer goes in front of the SRAM's
  # own buffer wherever it brings the lead nearer 14 ps, the 30 ps aimed at less the growth, and is
  # taken out again where it does not.
  set aim [expr {$sram_lead - 16.0}]
  set delays 0
  while {$delays < 2} {
    set lead [expr {[register_mean] - [rise_arrival $sram_pin]}]
    set feed_net [$input getNet]
    set output [add_clock_buffer clkbuf_sram_delay_${index}_$delays clk_sram_delay_${index}_$delays \
      BUFx4_ASAP7_75t_L $pin_x $pin_y $feed_net]
    $input disconnect
    $input connect $output
    estimate_parasitics -placement
    set after [expr {[register_mean] - [rise_arrival $sram_pin]}]
    if {abs($after - $aim) < abs($lead - $aim)} {
      puts [format "SRAM %s: delay buffer %d, lead %.1f ps to %.1f ps" [[$pin getInst] getName] $delays $lead $after]
      incr delays
      continue
    }
    set buffer [$block findInst clkbuf_sram_delay_${index}_$delays]
    $input disconnect
    $input connect $feed_net
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  puts [format "SRAM %s behind %s: %.1f ps, registers %.1f ps" [[$pin getInst] getName] \
    [[$input getNet] getName] [rise_arrival $sram_pin] [register_mean]]
  incr index
}

# REGISTER TREE DELAY
# The partitions' registers sit about 254 ps behind their clock pins as the top reads them (see
# flow/top/route_repair.tcl, which sets the chain again on the global routes), while the
# trunk is short, so the register tree starts behind a chain of buffers at the port. Buffers are added
# one at a time while the mean register arrival stays more than half a buffer short of the mean
# partition register arrival. Both sides are measured again after each buffer, because the port's load
# changes the trunk's delay too.
set partition_insertion 254.0
set partition_pins [lmap entry $ordered {string cat [[[lindex $entry 1] getInst] getName] /clk}]

proc pin_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_gap {pins insertion} {
  return [expr {[pin_mean $pins] + $insertion - [register_mean]}]
}

set gap [balance_gap $partition_pins $partition_insertion]
set step 20.0
set delays 0
puts [format "Register tree %.1f ps ahead of the partition registers" $gap]
while {$gap > $step / 2 && $delays < 40} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![string match clkbuf_trunk* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set output [add_clock_buffer clkbuf_delay_$delays clk_delay_$delays BUFx4_ASAP7_75t_L $port_x [expr {$row_y - 1.0}] $clock_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  estimate_parasitics -placement
  set gap [balance_gap $partition_pins $partition_insertion]
  set step [expr {[rise_arrival clkbuf_delay_$delays/Y] - [rise_arrival clkbuf_delay_$delays/A]}]
  incr delays
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "Register tree behind %d buffers: mean %.1f ps, partition registers %.1f ps" $delays [register_mean] \
  [expr {[pin_mean $partition_pins] + $partition_insertion}]]
foreach pin $partition_pins {
  puts [format "Clock at %s: %.1f ps" $pin [rise_arrival $pin]]
}

# TIMING AFTER THE TREE
# The port budgets count from the mean register arrival, which exists only now, so the SDC is read again
# before repair. Hold repair may use the kit's HB delay cells, which the dont-use list otherwise bars.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# The scan links stitched before the tree are still bare wires, some from the west edge to the centre,
# so slew and length are repaired before timing. Their repeaters lie over the partitions, where no row
# is, so legalisation takes the placement stage's limits: with the default, one of them found no row
# (DPL-0036 on wire3365, first run of the closing build).
repair_design_helper
detailed_placement -max_displacement {150 70}
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement -max_displacement {150 70}
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
