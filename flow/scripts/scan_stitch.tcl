# SCAN CHAINS
# Chains are stitched by location on the legal placement. Flops that share a clock net before the tree
# (one clock gate, or the free-running clock) are kept together, because the tree builder gives each
# such group a subtree of its own, and a link inside a group then sees little skew and needs no hold
# buffer. The groups follow each other across the core, and the whole order is cut into equal chains.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set band [expr {int(2.16 * $units)}]
set group_band [expr {int(10.8 * $units)}]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]

set groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set member [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $member
}

# Chains are numbered by their scan-in pins from west to east. Only scan inputs that the netlist leaves
# unloaded start a chain of this level, because at the top the rest already feed the partitions' chains.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend chain_ports [list [lindex [$bterm getFirstPinLocation] 1] $index]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set chains [llength $chain_ports]
if {$chains == 0} {
  error "Scan stitch: the block has no scan_in ports."
}

# Sort by band and run each band the other way from the one before.
proc scan_serpentine {members band downward} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 1] / $band}] $member
  }
  set bands [lsort -integer [dict keys $rows]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward 1
  foreach key $bands {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# PORT BUFFERS
proc scan_port_buffer {block master name bterm} {
  set inst [odb::dbInst_create $block $master $name]
  set location [$bterm getFirstPinLocation]
  $inst setLocation [lindex $location 1] [lindex $location 2]
  $inst setPlacementStatus PLACED
  return $inst
}

# GROUP ORDER
set centres {}
dict for {name members} $groups {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $name]
}
set flops {}
set downward 1
foreach centre [scan_serpentine $centres $group_band 1] {
  lappend flops {*}[scan_serpentine [dict get $groups [lindex $centre 2]] $band $downward]
  set downward [expr {!$downward}]
}

set total [llength $flops]
set record {}
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$total * $chain / $chains}]
  set last [expr {$total * ($chain + 1) / $chains - 1}]
  set order [lrange $flops $first $last]
  set index [lindex $chain_ports $chain 1]
  set longest [expr {max($longest, [llength $order])}]

  # Scan input through a port buffer to the first SI.
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [scan_port_buffer $block $port_buffer scan_input_buffer_$index $in_term]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set feed [odb::dbNet_create $block scan_input_$index]
  [$in_buffer findITerm Y] connect $feed

  # Each QN feeds the next SI. SDFH has no Q, so the chain inverts at every flop.
  set position 0
  foreach member $order {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $feed
    set output [$inst findITerm QN]
    set feed [$output getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block scan_output_[$inst getId]]
      $output connect $feed
    }
    lappend record [list $index $position [$inst getName]]
    incr position
  }

  # The tie cell of the RTL's scan output gives way to a port buffer on the last QN.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  set out_buffer [scan_port_buffer $block $port_buffer scan_output_buffer_$index $out_term]
  [$out_buffer findITerm A] connect $feed
  [$out_buffer findITerm Y] connect $out_net
}

# CHAIN RECORD
# One line a flop (chain, position from scan_in, instance). A value shifted in for N cycles sits in the
# flop at position N-1, inverted when N is odd, and leaves scan_out inverted when the chain length is odd.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $record {
  puts $file [join $line " "]
}
close $file
puts "Scan stitch: $total flops in $chains chains, longest $longest."
