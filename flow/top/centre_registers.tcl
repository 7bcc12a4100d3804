# REGISTERS IN THE CENTRE
# The top's registers and clock gates belong in the centre, where its tree is. Placed freely, 147 of
# its flops went into the pair channels and the edges, next to the partition pins that they serve
# (run top-final1): a dealer's link registers there hung on a leaf of the centre's tree 150 um away and
# were clocked at 685 ps, and their gated branch in the west channel made the top's longest insertion.
# After global placement every flop and clock gate outside the centre is moved to the centre's nearer
# edge at its own height, and the detailed placer spreads them from there. The links of the outer
# partitions then run from the centre's edge, with their repeaters in the channels, as planned.
# Soft placement blockages over the channels were tried first: global placement did not converge with
# them (overflow held at 0.36 for 2,400 iterations, run top-p3).
set top_home [file dirname [file normalize [info script]]]
source [file join $top_home floorplan.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west [expr {round(($centre_west + 1.0) * $units)}]
set east [expr {round(($centre_east - 1.0) * $units)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $west && $x + [$master getWidth] <= $east} continue
  set x [expr {$x < $west ? $west : $east - [$master getWidth]}]
  $inst setLocation $x $y
  incr moved
}
puts [format "Centre registers: %d flops and clock gates moved into the centre (%.3f to %.3f um)" \
  $moved $centre_west $centre_east]

# CLOCK GATES BESIDE THEIR REGISTERS
# Each gate stands at the median of its registers, and a register that lies farther from it than the
# stated spread, or behind an SRAM (every L-shaped route to it crosses the SRAM), is drawn along the
# straight line towards it until neither holds.
# The distance test keeps 10 um in hand, and the SRAMs are taken 2 um larger, because the detailed
# placer still moves the cells. With 5 um in hand the crowded centre of the repaired top pushed a
# register of u_ingress.u_tail_gate and one of u_merge.u_output_gate to 70.3 and 70.6 um (run main-full7).
# Left to the placer, u_merge.g_receive[3]'s registers stood on both sides of the output SRAMs with the
# gate on the far side, and its tree clocked them up to 766.8 ps at SS (run top-signoff6).
source [file join $top_home .. scripts gate_spread.tcl]
set boxes [macro_boxes]

# CLOCK GATE CLONES (trial)
# A gate whose registers cannot all stand within the reach of one point, or that stand on both sides of
# an SRAM, is cloned: its registers are split in halves along their longer extent, down to groups of 32,
# until each group fits, and each further group gets a copy of the gate, fed by the same clock, enable
# and test enable, on a clock net of its own.
proc group_gate {registers boxes} {
  set xs [lsort -real [lmap register $registers {lindex [inst_centre $register] 0}]]
  set ys [lsort -real [lmap register $registers {lindex [inst_centre $register] 1}]]
  set gate_x [lindex $xs [expr {[llength $xs] / 2}]]
  set gate_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$gate_x > $left - 2.0 && $gate_x < $right + 2.0 && $gate_y > $bottom - 2.0 && $gate_y < $top + 2.0} {
      set gate_x [expr {$gate_x - $left < $right - $gate_x ? $left - 3.0 : $right + 3.0}]
    }
  }
  return [list $gate_x $gate_y]
}
proc group_misses {registers boxes reach} {
  lassign [group_gate $registers $boxes] gate_x gate_y
  set misses 0
  foreach register $registers {
    lassign [inst_centre $register] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach || [behind_macro $gate_x $gate_y $x $y $boxes 2.0]} {
      incr misses
    }
  }
  return $misses
}
proc split_group {registers boxes reach} {
  if {[llength $registers] < 64 || [group_misses $registers $boxes $reach] == 0} {
    return [list $registers]
  }
  set xs [lmap register $registers {lindex [inst_centre $register] 0}]
  set ys [lmap register $registers {lindex [inst_centre $register] 1}]
  set sorted_x [lsort -real $xs]
  set sorted_y [lsort -real $ys]
  set index [expr {[lindex $sorted_x end] - [lindex $sorted_x 0] >= [lindex $sorted_y end] - [lindex $sorted_y 0] ? 0 : 1}]
  set keyed [lsort -real -index 1 [lmap register $registers {list $register [lindex [inst_centre $register] $index]}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [split_group $first $boxes $reach] [split_group $second $boxes $reach]]
}
set reach [expr {[gate_spread_limit] - 10.0}]
set clones 0
foreach gate [clock_gates] {
  set registers [gate_registers $gate]
  if {[llength $registers] == 0} continue
  set groups [split_group $registers $boxes $reach]
  if {[llength $groups] < 2} continue
  set gclk [[$gate findITerm GCLK] getNet]
  set master [$gate getMaster]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set clone [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin eq "GCLK" || $net eq "NULL" || [$net isSpecial]} continue
      [$clone findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
    $net setSigType [$gclk getSigType]
    [$clone findITerm GCLK] connect $net
    foreach register [lindex $groups $index] {
      set clock [$register findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    lassign [group_gate [lindex $groups $index] $boxes] x y
    $clone setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
      [expr {round($y * $units - [$master getHeight] / 2.0)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "Clock gates: [$gate getName] split into [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] registers"
}
puts "Clock gates: $clones copies made"

set drawn 0
foreach gate [clock_gates] {
  set registers [gate_registers $gate]
  if {[llength $registers] == 0} continue
  set xs [lsort -real [lmap register $registers {lindex [inst_centre $register] 0}]]
  set ys [lsort -real [lmap register $registers {lindex [inst_centre $register] 1}]]
  set gate_x [lindex $xs [expr {[llength $xs] / 2}]]
  set gate_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$gate_x > $left - 2.0 && $gate_x < $right + 2.0 && $gate_y > $bottom - 2.0 && $gate_y < $top + 2.0} {
      set gate_x [expr {$gate_x - $left < $right - $gate_x ? $left - 3.0 : $right + 3.0}]
    }
  }
  set master [$gate getMaster]
  $gate setLocation [expr {round($gate_x * $units - [$master getWidth] / 2.0)}] \
    [expr {round($gate_y * $units - [$master getHeight] / 2.0)}]
  foreach register $registers {
    lassign [inst_centre $register] x y
    set step 0
    while {$step < 60 && ([behind_macro $gate_x $gate_y $x $y $boxes 2.0] || \
        abs($x - $gate_x) + abs($y - $gate_y) > [gate_spread_limit] - 10.0)} {
      set x [expr {$x + ($gate_x - $x) * 0.1}]
      set y [expr {$y + ($gate_y - $y) * 0.1}]
      incr step
    }
    if {$step > 0} {
      set master [$register getMaster]
      $register setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] \
        [expr {round($y * $units - [$master getHeight] / 2.0)}]
      incr drawn
    }
  }
}
puts "Clock gates: [llength [clock_gates]] gates at the median of their registers, $drawn registers drawn in"
