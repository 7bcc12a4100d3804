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
