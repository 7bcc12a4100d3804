source $::env(SCAN_STITCH_TCL)

# MACRO CLOCK PINS
# The tree builder would put the partitions and the staging SRAMs on one macro tree of their own. Their
# clock pins are taken off the clock net here. The partitions get the trunk and the SRAMs join the
# register tree once it is built.
set ::partition_clock_pins {}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dpa_partition"} {
    set pin [$inst findITerm clk]
    lappend ::partition_clock_pins $pin
    $pin disconnect
  } elseif {$master eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
if {[llength $::partition_clock_pins] != 4 || [llength $::sram_clock_pins] != 4} {
  error "Expected 4 partition and 4 SRAM clock pins, found [llength $::partition_clock_pins] and [llength $::sram_clock_pins]"
}
puts "Clock pins detached: 4 partitions, 4 staging SRAMs"
