source [file join [file dirname [info script]] flat_load.tcl]

set report [open $::env(FLAT_REPORT) w]
set failed {}

proc note {line} {
  puts $line
  puts $::report $line
}

proc figure {name value unit passed {detail ""}} {
  note [format "flat %-5s %-4s  %-30s %9s %-2s  %-32s %s" $::mode $::corner $name $value $unit $detail \
    [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    lappend ::failed $name
  }
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# WHOLE DESIGN
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  figure "$check WNS" [format %.1f $worst] ps [expr {$worst >= 0}]
  figure "$check TNS" [format %.1f $total] ps [expr {$total >= 0}]
  figure "$check failing endpoints" $count "" [expr {$count == 0}]
}

# CONSTRAINTS
# Every warning of check_setup fails, and a line that is neither a warning nor a listed object too.
set unconstrained 0
set warnings {}
foreach line [split [captured {check_setup -verbose}] \n] {
  if {$line eq "" || [string match " *" $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+?)\.?$} $line -> count what]} {
    if {[string match "unconstrained endpoint*" $what]} {
      set unconstrained $count
    } else {
      lappend warnings "$count $what"
    }
  } else {
    lappend warnings "unread: $line"
  }
}
figure "unconstrained endpoints" $unconstrained "" [expr {$unconstrained == 0}]
if {$mode eq "shift"} {
  note "  scan flops held in shift at their SE pins: [llength $scan_enables]"
}
figure "other check_setup warnings" [llength $warnings] "" [expr {![llength $warnings]}]
foreach warning $warnings {
  note "  $warning"
}

# PARASITICS
# A driver without any load has nothing to annotate (CTS dummy loads, unused SRAM outputs and ports).
# Such drivers are counted by cell. Every other unannotated driver fails.
set section ""
set found {unannotated "" partial ""}
set listed {unannotated {} partial {}}
set unread {}
foreach line [split [captured {report_parasitic_annotation -report_unannotated}] \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found $section $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {[string trim $line] ne "" && $section ne ""} {
    dict lappend listed $section [string trim $line]
  } elseif {[string trim $line] ne ""} {
    lappend unread $line
  }
}
foreach section {unannotated partial} {
  if {[dict get $found $section] eq ""} {
    lappend unread "no $section count"
    dict set found $section -1
  }
}
figure "unread annotation lines" [llength $unread] "" [expr {![llength $unread]}]
foreach line [lrange $unread 0 9] {
  note "  $line"
}
set loaded {}
set unloaded {}
set unresolved {}
foreach name [dict get $listed unannotated] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    lappend unresolved $name
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend loaded $name
  } elseif {[$pin is_top_level_port]} {
    dict incr unloaded "input port"
  } else {
    dict incr unloaded [get_property [$pin instance] ref_name]
  }
}
set listed_count [llength [dict get $listed unannotated]]
figure "unannotated drivers with loads" [llength $loaded] "" [expr {![llength $loaded]}] \
  "of [dict get $found unannotated] unannotated"
figure "unannotated drivers unresolved" [expr {[llength $unresolved] + abs([dict get $found unannotated] - $listed_count)}] "" \
  [expr {![llength $unresolved] && $listed_count == [dict get $found unannotated]}]
figure "partially annotated drivers" [dict get $found partial] "" [expr {[dict get $found partial] == 0}]
note "  unannotated drivers without loads, by cell: [lsort -stride 2 -index 1 -integer -decreasing $unloaded]"
foreach name [lrange [concat $loaded $unresolved [dict get $listed partial]] 0 19] {
  note "  $name"
}

# PATHS BETWEEN THE PARTITIONS AND THE TOP
# A path into a partition passes one of its input pins and starts in the top, at a top port or in
# another partition. A path out of it passes one of its output pins.
foreach instance $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_full_name $pin] ne "$instance/clk"} {
      lappend inputs $pin
    }
  }
  foreach direction {into "out of"} pins [list $inputs $outputs] {
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set failing 0
      foreach end $ends {
        if {[get_property $end slack] < 0} {
          incr failing
        }
      }
      set name "$check $direction $instance"
      if {![llength $ends]} {
        figure $name none "" 0 "no constrained path"
        continue
      }
      set worst [lindex $ends 0]
      figure $name [format %.1f [get_property $worst slack]] ps [expr {$failing == 0}] \
        "[llength $ends] endpoints, $failing failing"
      puts $report "  worst from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    }
  }
}

# PORT BUDGET REFERENCE
# Flat, the SDC's mean arrival covers the registers of both levels and the SRAMs, where the top's own
# session takes its own registers alone, so the top's port budgets move by the difference.
set top_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {![string match u_part* [get_full_name $pin]] && ![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend top_times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
foreach {key pin} [array get ::clock_arrival::chosen] {
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  set arrival [expr {[lindex [dict values $arrival] 0] * 1e12}]
  note [format "  port budgets count from %s at %.1f ps, %+.1f ps from the mean of the top's own registers (%.1f ps)" \
    [get_full_name $pin] $arrival [expr {$arrival - $top_mean}] $top_mean]
}

# WORST PATHS
puts $report [captured {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
puts $report [captured {report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1}]

if {[llength $failed]} {
  note "FLAT TIMING FAIL $mode $corner: [join $failed {, }]"
  close $report
  exit 1
}
note "FLAT TIMING PASS $mode $corner"
close $report
