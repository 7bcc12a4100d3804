# LIMITS
set insertion_limit 595.0
set skew_limit 100.0

# BLOCK ALONE
# The partition's own clock record, from a session on its routed database, gives the clock port, the
# mean register arrival and the cells on the clock port's net.
set alone {}
set channel [open $::env(FLAT_PARTITION_CLOCK)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] kind name pins arrival
  dict set alone $kind $name $arrival
}
close $channel
foreach kind {port registers "port load"} {
  if {![dict exists $alone $kind]} {
    error "$::env(FLAT_PARTITION_CLOCK) has no $kind row"
  }
}
set assumed [expr {[dict get $alone registers all] - [dict get $alone port clk]}]

# FLAT DESIGN
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_load.tcl]

# ARRIVALS
# Each register's arrival is taken midway between early and late, as the port budgets take it, and
# counts from the clock edge at the driving cell of the clk port.
sta::worst_slack_cmd max
proc rise_arrival {pin} {
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

set arrivals {}
set latest {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set name [get_full_name $pin]
  if {![regexp {^(u_part[0-9]+)/} $name -> group]} {
    set group top
  }
  set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "SRAMs" : "registers"}]
  dict lappend arrivals "$group $kind" $time
  if {![llength $latest] || $time > [lindex $latest 0]} {
    set latest [list $time $pin]
  }
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# PARTITION LATENCY
# A hierarchical pin has no arrival. The partition's clock pin is placed behind the cells on its net by
# their wire delay from the pin in the block alone.
set latency {}
foreach instance $partitions {
  set offsets {}
  dict for {name time} [dict get $alone "port load"] {
    lappend offsets [expr {[rise_arrival [get_pins $instance/$name]] - $time}]
  }
  set pin_time [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] + [dict get $alone port clk]}]
  lassign [spread [dict get $arrivals "$instance registers"]] count low mean high
  dict set latency $instance [list $pin_time [expr {$mean - $pin_time}]]
}

# RECORD
set record [open $::env(FLAT_REPORT) w]
set csv [open [file rootname $::env(FLAT_REPORT)].csv w]
puts $csv "corner,group,kind,pins,min_ps,mean_ps,max_ps,clock_pin_ps,latency_context_ps,latency_assumed_ps"
proc line {text} {
  puts $text
  puts $::record $text
}

line "Flat clock record, corner $corner ($code), mode func, arrivals in ps from the clk port"
line [format "%-8s %-10s %6s %8s %8s %8s" group kind pins min mean max]
set all {}
foreach group [concat $partitions top] {
  foreach kind {registers SRAMs} {
    set values [dict get $arrivals "$group $kind"]
    set all [concat $all $values]
    lassign [spread $values] count low mean high
    line [format "%-8s %-10s %6d %8.1f %8.1f %8.1f" $group $kind $count $low $mean $high]
    set extra ,,
    if {$group ne "top" && $kind eq "registers"} {
      set extra [format %.2f,%.2f,%.2f {*}[dict get $latency $group] $assumed]
    }
    puts $csv [format "%s,%s,%s,%d,%.2f,%.2f,%.2f,%s" $corner $group $kind $count $low $mean $high $extra]
  }
}
lassign [spread $all] count low mean high
line [format "%-8s %-10s %6d %8.1f %8.1f %8.1f" design all $count $low $mean $high]
puts $csv [format "%s,design,all,%d,%.2f,%.2f,%.2f,,," $corner $count $low $mean $high]

line ""
line "Partition clock latency: mean register arrival from the partition's clock pin"
line [format "%-8s %10s %10s %10s %10s" instance "clock pin" "in context" "assumed" difference]
foreach instance $partitions {
  lassign [dict get $latency $instance] pin_time context
  line [format "%-8s %10.1f %10.1f %10.1f %+10.1f" $instance $pin_time $context $assumed [expr {$context - $assumed}]]
}
line "The assumed latency is the partition's own clock record, the block alone with its SDC and SPEF. In context"
line "the clock pin's arrival is that of the cells on its net, less their delay from the pin in the block alone."

line ""
lassign $latest time pin
set late [tcl::mathfunc::max {*}[dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]]]
line [format "Insertion %.1f ps at %s (late arrival %.1f ps)" $time [get_full_name $pin] [expr {$late * 1e12}]]
set failed 0
foreach check {insertion skew} value [list $high [expr {$high - $low}]] limit [list $insertion_limit $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  line [format "clock %-4s %-9s %6.1f ps, limit %5.1f ps  %s" $corner $check $value $limit $verdict]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
close $csv
close $record
if {$failed} {
  exit 1
}
