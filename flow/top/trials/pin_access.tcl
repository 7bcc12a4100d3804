# TRIAL: SURROUNDINGS OF THE PIN THAT STOPPED CHANGED-NETS ROUTING (DRT-1231)
# Prints the cell of u_assign.g_entry[59].entry_code[3]$_DFF_P_, the shapes of its master's pins, the net
# on its SE pin and every cell within 1.5 um across and 0.3 um up and down, from a routed database of
# the top (ODB). Run by hand with openroad -no_init -threads 1 -exit; record "Top hold margin out of the
# partitions", section "Run main-full4".
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}
set inst [$block findInst {u_assign.g_entry\[59\].entry_code\[3\]$_DFF_P_}]
if {$inst eq "NULL"} {
  error "pin access: the register is not in the database"
}
set master [$inst getMaster]
set box [$inst getBBox]
puts "INST [$inst getName] [$master getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      puts "MTERM [$mterm getName] [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
    }
  }
}
set net [[$inst findITerm SE] getNet]
puts "SE [$net getName], [llength [$net getITerms]] pins"
set across [expr {round(1.5 * $units)}]
set up [expr {round(0.3 * $units)}]
foreach other [$block getInsts] {
  set near [$other getBBox]
  if {[$near xMax] < [$box xMin] - $across || [$near xMin] > [$box xMax] + $across} continue
  if {[$near yMax] < [$box yMin] - $up || [$near yMin] > [$box yMax] + $up} continue
  puts "NEAR [$other getName] [[$other getMaster] getName] [um [$near xMin]] [um [$near yMin]] [um [$near xMax]] [um [$near yMax]]"
}
