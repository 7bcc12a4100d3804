# FREE-RUNNING BRANCH
# The tree builder counts the clock gates as macro sinks and pads the register branch with delay buffers
# to meet them, which leaves the ungated registers about 60 ps behind the gated ones. Delay buffers are
# taken off that branch, one at a time next to its first buffer, while that brings the two means closer.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc branch_means {} {
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set kind [expr {[string match *clk_regs* [get_full_name [get_nets -of_objects $pin]]] ? "free" : "gated"}]
    dict set sums $kind [expr {[dict get $sums $kind] + [dict get $corners slow]}]
    dict incr counts $kind
  }
  return [list [expr {[dict get $sums free] / [dict get $counts free]}] [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}
lassign [branch_means] free gated
puts [format "Branch means before: free %.1f ps, gated %.1f ps" [expr {$free * 1e12}] [expr {$gated * 1e12}]]
while {1} {
  set branch [[[$block findInst clkbuf_regs_0_clk] findITerm A] getNet]
  set delay ""
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq ""} break
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  set step [expr {[get_property [get_pins [$delay getName]/Y] arrival_max_rise] - [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
  if {($free - $gated) * 1e12 < $step / 2} break
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Removed [$delay getName] ([format %.1f $step] ps) from the register branch"
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  lassign [branch_means] free gated
}
puts [format "Branch means after: free %.1f ps, gated %.1f ps" [expr {$free * 1e12}] [expr {$gated * 1e12}]]

# GATED BRANCHES
# The tree builder pads the gate tree by its own estimates, a delay buffer per cluster of gates, and left
# the four gates of one cluster 50 ps early and three groups of gates 19 to 30 ps late. The gates that
# share a driver are moved one buffer at a time against the mean register arrival: a delay buffer goes
# ahead of their driver when they are early, and a delay buffer that feeds them alone comes out when they
# are late. A group stops at the first move that would undo an earlier one.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set gate_of {}
foreach pin [dict keys [dict get [::clock_arrival::latencies] clk]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set upper [driver_inst $net]
    if {$upper eq "NULL"} break
    if {[string match ICG* [[$upper getMaster] getName]]} {
      dict set gate_of [get_full_name $pin] $upper
      break
    }
    set net [[$upper findITerm A] getNet]
  }
}

set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
# A delay buffer moves a group by 25 to 30 ps at SS, so a group within 15 ps of the mean is left alone.
set half_step 15.0
set moves {}
set held {}
set inserted 0
for {set round 0} {$round < 40} {incr round} {
  set sums {}
  set counts {}
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [expr {[dict get $corners slow] * 1e12}]
    set total [expr {$total + $time}]
    incr count
    set name [get_full_name $pin]
    if {![dict exists $gate_of $name]} continue
    set driver [driver_inst [[[dict get $gate_of $name] findITerm CLK] getNet]]
    dict incr counts $driver
    dict set sums $driver [expr {([dict exists $sums $driver] ? [dict get $sums $driver] : 0.0) + $time}]
  }
  set target [expr {$total / $count}]
  set worst ""
  set worst_offset 0.0
  dict for {driver sum} $sums {
    set offset [expr {$sum / [dict get $counts $driver] - $target}]
    set direction [expr {$offset < 0 ? "early" : "late"}]
    if {[dict exists $held [$driver getName]]} continue
    if {[dict exists $moves [$driver getName]] && [dict get $moves [$driver getName]] ne $direction} continue
    if {abs($offset) > abs($worst_offset)} {
      set worst $driver
      set worst_offset $offset
    }
  }
  if {$worst eq "" || abs($worst_offset) < $half_step} break
  set label [$worst getName]
  if {$worst_offset < 0} {
    set input [[$worst findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master delaybuf_gate_$inserted]
    set net [odb::dbNet_create $block delaynet_gate_$inserted]
    incr inserted
    $net setSigType CLOCK
    [$worst findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$worst findITerm A] connect $net
    $buffer setLocation {*}[$worst getLocation]
    $buffer setPlacementStatus PLACED
    dict set moves $label early
    puts [format "Gate group at %s %.1f ps early: [$buffer getName] inserted" $label [expr {-$worst_offset}]]
  } else {
    set removable ""
    if {[string match *delaybuf* $label]} {
      set removable $worst
    } else {
      set upper [driver_inst [[$worst findITerm A] getNet]]
      if {$upper ne "NULL" && [string match *delaybuf* [$upper getName]] && [llength [[[$upper findITerm Y] getNet] getITerms]] == 2} {
        set removable $upper
      }
    }
    if {$removable eq ""} {
      dict set held $label 1
      continue
    }
    dict set moves $label late
    set upper_net [[$removable findITerm A] getNet]
    puts [format "Gate group at %s %.1f ps late: [$removable getName] removed" $label $worst_offset]
    remove_buffer $removable
    dict set moves [[driver_inst $upper_net] getName] late
  }
  estimate_parasitics -placement
}
puts [format "Gate groups within %.1f ps of the mean %.1f ps, or held" $half_step $target]

# SRAM CLOCK PINS
# Each lane SRAM gets a clock buffer of its own beside the level-3 buffer that feeds the leaf nearest its
# clock pin among those that drive its own lane's ungated registers. The buffer shares that buffer's input,
# so the SRAM is clocked one level ahead of those registers, and the 25 fF clock pin and its wire stay off
# the leaf net, where they made the leaves behind it up to 40 ps late.
set sram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  regexp {gen_lane\\?\[([0-9]+)} [$sram getName] -> lane
  set pin_box [$pin getBBox]
  set best_distance -1
  foreach driver [$block getInsts] {
    if {![string match clkbuf* [$driver getName]]} continue
    set net [[$driver findITerm Y] getNet]
    set own 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      incr sinks
      if {[regexp {^gen_lane\\?\[([0-9]+)} [[$iterm getInst] getName] -> owner] && $owner == $lane} {
        incr own
      }
    }
    if {$sinks == 0 || 2 * $own <= $sinks} continue

    # Leaves behind a clock gate are passed over, so the SRAM stays on the free-running clock.
    set gated 0
    set upper $driver
    while {$upper ne "NULL"} {
      if {[string match ICG* [[$upper getMaster] getName]]} {
        set gated 1
        break
      }
      set input [[$upper findITerm A] getNet]
      set upper "NULL"
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
    }
    if {$gated} continue
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_driver $driver
    }
  }
  if {$best_distance < 0} {
    error "No leaf buffer of lane $lane drives its registers, so [$sram getName] has no clock."
  }
  set branch ""
  foreach iterm [[[$best_driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch [$iterm getInst]
    }
  }
  set upper [[$branch findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$lane]
  set net [odb::dbNet_create $block clknet_sram_$lane]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$branch getLocation]
  $buffer setPlacementStatus PLACED
  puts "SRAM [$sram getName] on [$buffer getName], beside [$branch getName] on [$upper getName]"
}

# TIMING AFTER THE TREE
# The port budgets count from the mean register arrival, which exists only now, so the SDC is read again
# before repair. Repair in the stock step would work against the budgets from before the tree.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
