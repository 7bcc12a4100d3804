# TRIAL: ARRIVAL AT THE PARTITIONS' CLOCK PINS ON A ROUTED TOP
# Prints the rise arrival of the clock at the four partitions' clk pins for one corner (CLOCK_CORNER,
# slow or fast), on a routed database of the top (CLOCK_ODB) with its extraction (CLOCK_SPEF), the
# top's constraints (CLOCK_SDC) and the partition's views (VIEWS, a build/views folder). One corner is
# loaded per session, as sign-off loads them. It reads arrivals as scripts/clock_record.tcl does, with
# the sign-off command's clock arrival helper. Run by hand with openroad -no_init -threads 1 -exit;
# record "Top hold margin out of the partitions", sections "Run main-full4" and "Run main-full6". It
# also prints the arrival at the input and output of each trunk buffer (the two branch drivers at the
# port and the four tap buffers), each trunk net's driver, loads, routed wire length by layer and via
# count, and every wire segment of a trunk net off M6 and M7, to tell the branches' share of a pair's
# lateness from the arms'.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set code [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  foreach file [glob $nldm/asap7sc7p5t_*_${flavour}VT_${code}_nldm_*] {
    read_liberty $file
  }
}
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $::env(VIEWS)/dpa_partition_${corner}.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
proc rise_arrival {pin} {
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}
foreach name {u_part0/clk u_part1/clk u_part2/clk u_part3/clk} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "clock pins: $name is not in the database"
  }
  puts [format "CLKPIN %s %s %.1f" $corner $name [rise_arrival $pin]]
}
foreach inst {clkbuf_trunk_west clkbuf_trunk_east clkbuf_tap_west_0 clkbuf_tap_west_1 clkbuf_tap_east_0 clkbuf_tap_east_1} {
  foreach port {A Y} {
    set pin [get_pins $inst/$port]
    if {$pin eq ""} {
      error "clock pins: $inst/$port is not in the database"
    }
    puts [format "TRUNKPIN %s %s/%s %.1f" $corner $inst $port [rise_arrival $pin]]
  }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clk_trunk_* $name] && ![string match clk_tap_* $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock pins: $name has no routed wire"
  }
  set lengths [dict create]
  set vias 0
  set drops {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::new_dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        incr vias
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box getDX], [$box getDY]) / double($units)}]
      if {$layer ni {M6 M7}} {
        lappend drops [format "%s (%.3f %.3f)-(%.3f %.3f)" $layer [expr {[$box xMin] / double($units)}] \
          [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $label
    } else {
      lappend loads $label
    }
  }
  puts "TRUNKWIRE $name driver $driver loads [join $loads { }]; [join $parts {, }]; vias $vias"
  foreach drop $drops {
    puts "TRUNKDROP $name $drop"
  }
}
