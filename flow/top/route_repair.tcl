# TRUNK RULE
# The trunk takes back its wide-wire, double-spacing rule before the repair, because the rule makes
# the trunk about 29 ps faster at FF. Repaired without it, the up-links missed hold by 8.9 ps at FF once
# the rule was back (run top-grt8).
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "route repair: the clock_trunk rule is missing"
}
foreach name $::trunk_nets {
  [$block findNet $name] setNonDefaultRule $rule
}

# REGISTER TREE AGAINST THE ROUTED TRUNK
# After the tree the register tree was matched to the partitions' registers with the trunk estimated as
# M5 wire. Routed on M6 and M7 with its wide-wire rule, the trunk came out about 50 ps faster, and
# the partitions' registers ran 65 ps ahead of the top's at SS (runs top-route1 and top-flat1), which
# is where the up-links missed hold. Here the trunk has its routes and its rule, so the delay chain at
# the clock port is shortened, or lengthened, by the number of buffers that brings the mean top
# register nearest the mean partition register. A partition's registers are taken to sit 254 ps
# behind its clock pin as the top reads that pin at SS: on the final database of run main-full1 the
# four clock pins read 152.4 to 154.7 ps (mean 153.5 ps) and the partitions' registers a mean of
# 407.4 ps in flat timing. The 280 ps used before (in-context latency in run top-flat1, read from
# the trunk's cells rather than the pin) made this step remove one buffer too few in run main-full1:
# it removed two (gap -66.6 ps, 30.5 ps a buffer), and the top's registers ended 45.7 ps behind the
# partitions' at SS, which with the top's latest registers set the clock record's skew at 117.0 ps.
source /opt/signoff/sdc.tcl
set units [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set partition_insertion 254.0
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_partition"} {
    lappend partition_pins [$inst getName]/clk
  }
}
if {[llength $partition_pins] != 4} {
  error "route repair: expected 4 partitions, found [llength $partition_pins]"
}

proc rise_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow] * 1e12}]
}

proc balance_gap {pins insertion} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  lassign [::clock_arrival::measure clk] name registers means
  return [expr {$sum / [llength $pins] + $insertion - [dict get $means slow] * 1e12}]
}

# The delay buffer next to the port: the one load of the clock net besides the trunk's branch drivers.
proc port_delay {clock_net} {
  set found {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_delay_* [[$iterm getInst] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] > 1} {
    error "route repair: the clock port drives [llength $found] delay buffers"
  }
  return [lindex $found 0]
}

# The chain's buffers are alike, so the count comes from one measurement of the gap and of the buffer
# next to the port. The changes are routed in one incremental session.
estimate_parasitics -global_routing
set gap [balance_gap $partition_pins $partition_insertion]
set delay [port_delay $clock_net]
if {$delay eq ""} {
  error "route repair: the clock port drives no delay buffer"
}
set step [expr {[rise_arrival [$delay getName]/Y] - [rise_arrival [$delay getName]/A]}]
if {$step <= 0} {
  error "route repair: [$delay getName] has no delay"
}
set count [expr {round($gap / $step)}]
puts [format "Register tree %.1f ps ahead of the partition registers after global routing; %.1f ps a buffer" \
  $gap $step]
# A buffer taken out of the chain is disconnected here and deleted after the repairs.
set ::bypassed {}
global_route -start_incremental
for {set index 0} {$index < -$count} {incr index} {
  set delay [port_delay $clock_net]
  if {$delay eq ""} break
  set output [[$delay findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $delay} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  [$delay findITerm A] disconnect
  lappend ::bypassed [$delay getName]
  puts "Removed [$delay getName] from the register tree's delay chain"
}
for {set index 0} {$index < min($count, 10)} {incr index} {
  set delay [port_delay $clock_net]
  set name clkbuf_delay_grt_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $inst setLocation {*}[$delay getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_delay_grt_$index]
  $output setSigType SIGNAL
  lappend ::clock_nets [$output getName]
  set input [$delay findITerm A]
  $input disconnect
  $input connect $output
  [$inst findITerm A] connect $clock_net
  [$inst findITerm Y] connect $output
  puts "Added $name to the register tree's delay chain"
}
detailed_placement -max_displacement {150 70}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
# After the clock port's net has changed its loads, an estimate from the global routes alone leaves the
# estimator with nets it could not resolve, and repair_design stops (EST-0104, run top-grt9; the same
# on top-grt8's database whether the buffers were deleted or not, and with or without routing the
# change incrementally). A placement estimate first clears them.
estimate_parasitics -placement
estimate_parasitics -global_routing
puts [format "Register tree %.1f ps ahead of the partition registers after %+d delay buffers" \
  [balance_gap $partition_pins $partition_insertion] $count]

# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair in this step is skipped. Its legalisation moves a cell at most 27 um, while the
# repeaters that repair_design puts on the outer links over the inner partitions lie up to 70 um from a
# channel, so it stopped on 17 of them (DPL-0036, run top-grt3). The same repair runs here with the
# placement stage's displacement limits, which the flow clears before this step, and the nets that move
# are routed again.
set displacement {150 70}
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold repair may use the HB delay cells here too, as after the tree.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# BUFFERS TAKEN OUT OF THE DELAY CHAIN
foreach name $::bypassed {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    set index [lsearch -exact $::clock_nets [$output getName]]
    if {$index >= 0} {
      set ::clock_nets [lreplace $::clock_nets $index $index]
    }
    odb::dbNet_destroy $output
  }
}

# CLOCK NETS
# The local tree's nets are clock nets again.
foreach name $::clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
  }
}
puts "Trunk rule on [llength $::trunk_nets] nets, [llength $::clock_nets] clock nets restored"
