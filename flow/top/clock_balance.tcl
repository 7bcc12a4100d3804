# CLOCK GATE GROUPS
# The ECO leaves the groups behind the clock gates as routed. Since the gates are cloned at placement,
# the groups are small and their routed spread (58.4 ps from the mean register at SS on run
# main-full8's route) holds setup and hold. Gates moved on the extraction to nets further up the
# tree or behind delay buffers missed their plans by -14 to +52 ps once routed, and the farthest group
# stayed 59.1 ps off (run main-full8, first ECO step).
source /opt/signoff/sdc.tcl

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# STAGING SRAMS ON THE EXTRACTION
# The tree step puts each staging SRAM about 14 ps ahead of the mean register, by a delay buffer where
# one brings it nearer, since routing adds to that lead. One SRAM whose lead was 26.2 ps there gets no
# buffer (one would bring it to 1.5 ps), and in run main-full1 the SRAMs ended 41.2 to 50.6 ps ahead at
# SS and were the design's earliest clock pins at FF (233.1 ps against 253.2 ps for the top's earliest
# register), which set the clock record's skew at FF. Here, on the route stage's extraction, an SRAM
# whose clock pin comes earlier at FF than the top's earliest register by more than half a delay
# buffer gets a delay buffer in front of its own clock buffer. SS then keeps the SRAM ahead of the
# mean register by the lead less one buffer, and the repairs that follow take up its inputs' hold.
proc balance_fast {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk fast] * 1e12}]
}

proc balance_srams {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set earliest ""
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {[dict get $corners fast] * 1e12}]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  set chain [$block findInst clkbuf_delay_1]
  if {$chain eq "NULL"} {
    error "clock balance: no delay buffer clkbuf_delay_1 at the clock port to measure"
  }
  set step [expr {[balance_fast clkbuf_delay_1/Y] - [balance_fast clkbuf_delay_1/A]}]
  puts [format "SRAM balance: earliest register %.1f ps at FF, %.1f ps a delay buffer" $earliest $step]
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "dpa_partition"} continue
    set name [$inst getName]/clk
    set start [balance_fast $name]
    set time $start
    # A buffer beside the SRAM's own buffer sharpens that buffer's input edge, which takes back most of
    # its delay (2 to 6 ps at FF on main-full1's routed database, for 14 ps a buffer in the chain), so
    # buffers are added one at a time, each in front of the last, up to three, while the pin stays
    # earlier than that.
    set head [balance_driver [[$inst findITerm clk] getNet]]
    for {set count 0} {$count < 3 && $earliest - $time > $step / 2} {incr count} {
      if {$head eq "NULL" || [$head findITerm A] eq "NULL"} break
      set input [$head findITerm A]
      set feed [$input getNet]
      set buffer [odb::dbInst_create $block [$chain getMaster] clkbuf_sram_balance_$index]
      set output [odb::dbNet_create $block clk_sram_balance_$index]
      $output setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $input connect $output
      $buffer setLocation {*}[$head getLocation]
      $buffer setPlacementStatus PLACED
      set head $buffer
      incr index
      estimate_parasitics -placement
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
      }
      sta::worst_slack_cmd max
      set time [balance_fast $name]
    }
    puts [format "SRAM balance: %s %.1f ps at FF, %.1f ps behind %d delay buffers" [$inst getName] $start $time $count]
  }
  return $index
}
