# SCAN INPUTS
# Proves the functional-mode false paths from the scan inputs. On the partition: every cell that a
# scan_in port reaches, through buffers and inverters, is the scan input of a scan flop whose scan
# enable comes from scan_en, so with scan_en held at 0 no scan_in pin reaches a register. On the top
# (SCAN_PARTITIONS=1) a scan_in port may also reach a partition's scan_in pin, which the partition's
# own run of this script covers, and the top's own scan flops are held to the same rule.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set misses 0

proc buffer_output {inst} {
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[buffer_output $inst] eq ""} { return "" }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

set partitions [expr {[info exists ::env(SCAN_PARTITIONS)] && $::env(SCAN_PARTITIONS)}]
set ports 0
set loads 0
set partition_loads 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  incr ports
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [buffer_output $inst]
      if {$output ne ""} {
        lappend pending [$output getNet]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$partitions && [[$inst getMaster] getName] eq "dpa_partition" && [string match scan_in* $pin]} {
        incr partition_loads
        continue
      }
      incr loads
      set enable [$inst findITerm SE]
      if {$pin ne "SI" || $enable eq "NULL" || [source_port [$enable getNet]] ne "scan_en"} {
        puts "FAIL [$bterm getName] reaches [$inst getName]/$pin"
        incr misses
      }
    }
  }
}

if {$ports == 0 || $loads + $partition_loads < $ports || $misses > 0 || ($partitions && $loads == 0)} {
  puts "SCAN INPUTS FAIL: $ports ports, $loads scan inputs and $partition_loads partition scan inputs reached, $misses other loads"
  exit 1
}
puts "SCAN INPUTS PASS: $ports ports reach $loads scan inputs, each enabled by scan_en, and $partition_loads partition scan inputs"
