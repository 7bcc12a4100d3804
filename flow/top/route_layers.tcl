# CLOCK LAYERS
# The trunk's branch and tap nets stay on M6 and M7, above the partitions' own layers. Every other clock
# net is routed as a signal on M2 to M7: with the local tree's 1,100 nets held on M6 and M7 as well, the
# global route overflowed on 1,000 to 1,700 edges over the inner partitions (run top-grt1).
set trunk 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[string match clk_trunk_* [$net getName]] || [string match clk_tap_* [$net getName]]} {
    incr trunk
    continue
  }
  $net setSigType SIGNAL
}
if {$trunk != 4} {
  error "route layers: expected 4 trunk nets, found $trunk"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
