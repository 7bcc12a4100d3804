# CLOCK GATE GROUPS ON THE EXTRACTION
# The tree is balanced after clock tree synthesis on the placement estimate, where the top's registers
# spread 49.6 ps at SS. Routed, they spread 120.6 ps (run top-flat7). The routed tree is faster than
# the estimate everywhere but behind five clock gates: behind u_ingress.u_tail_gate the gate's output
# net routed at 9.0 fF where it was estimated at 4.6 fF, and its 527 registers came 60 ps later against
# the others than estimated; behind g_receive[2], g_receive[1] and g_dealer[0]'s gates the leaf that
# feeds the gate came 13 to 31 ps later. Read on the route stage's extraction, the groups behind each
# gate are therefore brought to the mean register arrival here, before the ECO's repairs, whose
# detailed route follows the same global routes. A late gate whose own output edge is slow gets its
# tree's root buffer beside it; a late gate takes its clock from a net further up the tree, an early
# one through delay buffers beside it, and a late gate may take both, since a step up the tree is
# coarser than a delay buffer. The moves for each gate are planned from the delays on the extraction,
# and a gate is moved only where the plan brings its group at least 5 ps nearer the mean.
# Free-running registers are left as they are.
# The procedures below use balance_driver from flow/top/clock_balance.tcl, which is sourced first.

# Slow-corner arrival of the clock's rising edge at a pin, in ps
proc balance_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow] * 1e12}]
}

proc balance_gate_groups {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  set sums {}
  set counts {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners slow] * 1e12}]
    set total [expr {$total + $time}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set upper [balance_driver $net]
      if {$upper eq "NULL"} break
      if {[string match ICG* [[$upper getMaster] getName]]} {
        set name [$upper getName]
        dict incr counts $name
        dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0) + $time}]
        break
      }
      set input [$upper findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set means {}
  dict for {name sum} $sums {
    dict set means $name [expr {$sum / [dict get $counts $name]}]
  }
  return [list [expr {$total / [dict size $latencies]}] $means $counts]
}

proc balance_centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc balance_distance {a b} {
  lassign [balance_centre $a] ax ay
  lassign [balance_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nearest cell on a net to a gate, in um
proc balance_reach {net gate} {
  set near -1
  foreach iterm [$net getITerms] {
    set distance [balance_distance [$iterm getInst] $gate]
    if {$near < 0 || $distance < $near} {
      set near $distance
    }
  }
  return $near
}

# A gate's own delay from CLK to GCLK, and the one buffer that its output drives, if it drives one
proc balance_gate_delay {name} {
  return [expr {[balance_arrival $name/GCLK] - [balance_arrival $name/CLK]}]
}

proc balance_root {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [lindex $loads 0]
  }
  return "NULL"
}

# The plan: for each gate to move, its name, the buffer that its output drives if that is to stand
# beside it, the net to take its clock from, the number of delay buffers between, the delay saved, the
# planned offset from the mean and the offset before.
proc balance_plan {} {
  set block [ord::get_db_block]
  lassign [balance_gate_groups] target means counts
  puts [format "Clock balance: mean register %.1f ps, %d gate groups, the farthest %.1f ps from it" \
    $target [dict size $means] [balance_spread $means $target]]

  # The delay of a buffer beside a gate is that of the delay chain's buffers at the clock port, of the
  # same cell and load.
  set chain [$block findInst clkbuf_delay_1]
  if {$chain eq "NULL"} {
    error "clock balance: no delay buffer clkbuf_delay_1 at the clock port to measure"
  }
  set delay_step [expr {[balance_arrival clkbuf_delay_1/Y] - [balance_arrival clkbuf_delay_1/A]}]
  if {$delay_step <= 0} {
    error "clock balance: clkbuf_delay_1 has no delay"
  }
  set ::balance_master [[$chain getMaster] getName]

  # A gate drives one buffer, the root of its own tree. Where the routed wire between them loads the
  # gate so that its output edge is slower than 100 ps, the buffer is to stand beside the gate, which
  # is then taken to have the median delay of the gates with a fast edge.
  set fast {}
  dict for {name mean} $means {
    if {[get_property [get_pins $name/GCLK] slew_max] <= 100.0} {
      lappend fast [balance_gate_delay $name]
    }
  }
  if {[llength $fast] == 0} {
    error "clock balance: no clock gate with an output edge within 100 ps"
  }
  set fast [lsort -real $fast]
  set usual [lindex $fast [expr {[llength $fast] / 2}]]

  set moves {}
  dict for {name mean} $means {
    set gate [$block findInst $name]
    set offset [expr {$mean - $target}]
    set clock_pin [$gate findITerm CLK]
    set root [balance_root $gate]
    set root_name ""
    set root_saving 0.0
    if {$root ne "NULL" && [get_property [get_pins $name/GCLK] slew_max] > 100.0 && \
        [balance_distance $gate $root] > 3.0 && $offset > 0} {
      set root_name [$root getName]
      set root_saving [expr {max(0.0, [balance_gate_delay $name] - $usual)}]
    }
    # Each step up the tree saves the delay from the input of the buffer that fed the gate to the gate's
    # clock pin. A net is climbed only where one of its cells stands within 15 um of the gate: taken
    # to the root net of the register tree, 150 um away, u_ingress.u_tail_gate added 55 fF to that net
    # and made the whole tree 200 ps later (trial top-balance2). Delay buffers then take the group
    # back towards the mean, since a step up the tree (about 40 ps at SS) is coarser than a buffer.
    set choices [list [list 0.0 [$clock_pin getNet]]]
    set net [$clock_pin getNet]
    while {1} {
      set upper [balance_driver $net]
      if {$upper eq "NULL" || [$upper findITerm A] eq "NULL"} break
      set upper_name [$upper getName]
      # The tree builder's buffers and delay buffers, up to the delay chain at the clock port
      if {!([string match clkbuf_* $upper_name] || [string match delaybuf_* $upper_name]) || \
          [string match clkbuf_trunk* $upper_name] || [string match clkbuf_tap* $upper_name] || \
          [string match clkbuf_delay* $upper_name]} break
      set net [[$upper findITerm A] getNet]
      if {[balance_reach $net $gate] > 15.0} break
      lappend choices [list [expr {[balance_arrival $name/CLK] - [balance_arrival $upper_name/A]}] $net]
    }
    # Plans are tried from the fewest cells moved or added, at most three steps up and delay buffers in
    # all. One with more must gain 5 ps on the last, and none is tried for a group within half a delay
    # buffer (12 ps) of the mean, or once a plan lands there.
    set start [expr {$offset - $root_saving}]
    set plans {}
    foreach choice $choices level [lsearch -all $choices *] {
      lassign $choice saved feed
      set count [expr {max(0, round(($saved - $start) / $delay_step))}]
      lappend plans [list [expr {$level + $count}] [expr {$start - $saved + $count * $delay_step}] $feed $count $saved]
    }
    set best $offset
    set plan ""
    if {$root_name ne ""} {
      set best $start
      set plan [list [$clock_pin getNet] 0 0.0]
    }
    foreach candidate [lsort -integer -index 0 $plans] {
      lassign $candidate cost result feed count saved
      if {abs($best) <= 12.0 || $cost > 3} break
      if {abs($result) < abs($best) - 5.0} {
        set best $result
        set plan [list $feed $count $saved]
      }
    }
    if {$plan eq ""} continue
    lassign $plan net count saved
    lappend moves [list $name $root_name [$net getName] $count [expr {$saved + $root_saving}] $best $offset]
  }
  puts "Clock balance: [llength $moves] gates to move"
  return $moves
}

# Applies the plan and returns the cells that it moved, which the ECO legalises as new cells.
proc balance_apply {moves} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::balance_master]
  set index 0
  set moved {}
  foreach move $moves {
    lassign $move name root_name feed_name count saved best offset
    set gate [$block findInst $name]
    if {$root_name ne ""} {
      set root [$block findInst $root_name]
      set box [$gate getBBox]
      $root setLocation [$box xMax] [$box yMin]
      $root setPlacementStatus PLACED
      lappend moved $root_name
    }
    set clock_pin [$gate findITerm CLK]
    set net [$block findNet $feed_name]
    if {$net ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $net
    }
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
      set output [odb::dbNet_create $block clk_balance_$index]
      $output setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $clock_pin connect $output
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set net $output
      incr index
    }
    puts [format "Clock balance: %s %+.1f ps, %sclock from %s behind %d delay buffers, %.1f ps saved, planned %+.1f ps" \
      $name $offset [expr {$root_name ne "" ? "root $root_name beside it, " : ""}] $feed_name $count $saved $best]
  }
  puts "Clock balance: [llength $moves] gates moved, $index delay buffers added"
  return $moved
}

proc balance_spread {means target} {
  set far 0.0
  dict for {name mean} $means {
    set far [expr {max($far, abs($mean - $target))}]
  }
  return $far
}

