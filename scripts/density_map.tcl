# CELL DENSITY OF THE TOP'S CENTRE
# Prints, for 10 x 10 um bins over the centre and its two neighbouring columns, the utilization of
# the bin's rows in percent: the area of the standard cells whose lower-left corner lies in the bin,
# over the area of the placement rows inside it, so that bins beside a macro or its row halo are not
# read low. A bin without rows prints a dot. The staging SRAMs' x extent follows. Tap cells and fill
# are left out. Cells are counted by their corner, so a bin can read a little over 100%.
# Usage: DENSITY_ODB=<database> openroad -no_init -exit scripts/density_map.tcl
if {![info exists ::env(DENSITY_ODB)] || ![file exists $::env(DENSITY_ODB)]} {
  error "density map: DENSITY_ODB does not name a database"
}
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    lappend srams [list [$inst getName] [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
  }
}
if {[llength $srams] != 4} {
  error "density map: expected 4 staging SRAMs, found [llength $srams]"
}
set west [expr {int(floor([lindex [lsort -real -index 1 $srams] 0 1] / 10.0)) - 1}]
set east [expr {int(floor([lindex [lsort -real -index 2 $srams] end 2] / 10.0)) + 1}]
set rows [expr {int(ceil([$die yMax] / double($units) / 10.0)) - 1}]
array set rowarea {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($units)}]
  set x1 [expr {[$box xMax] / double($units)}]
  set y0 [expr {[$box yMin] / double($units)}]
  set y1 [expr {[$box yMax] / double($units)}]
  set row_y [expr {int(($y0 + $y1) / 20.0)}]
  for {set column [expr {int($x0 / 10.0)}]} {$column * 10.0 < $x1} {incr column} {
    set overlap [expr {min($x1, ($column + 1) * 10.0) - max($x0, $column * 10.0)}]
    if {$overlap <= 0} {
      continue
    }
    if {![info exists rowarea($column,$row_y)]} {
      set rowarea($column,$row_y) 0.0
    }
    set rowarea($column,$row_y) [expr {$rowarea($column,$row_y) + $overlap * ($y1 - $y0)}]
  }
}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {int($x / double($units) / 10.0)}],[expr {int($y / double($units) / 10.0)}]
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set header "  y \\ x"
for {set column $west} {$column <= $east} {incr column} {
  append header [format " %4d" [expr {$column * 10}]]
}
puts $header
for {set row $rows} {$row >= 0} {incr row -1} {
  set line [format "%7d" [expr {$row * 10}]]
  for {set column $west} {$column <= $east} {incr column} {
    if {[info exists rowarea($column,$row)] && $rowarea($column,$row) > 1.0} {
      set used 0.0
      if {[info exists area($column,$row)]} {
        set used $area($column,$row)
      }
      append line [format " %4.0f" [expr {100.0 * $used / $rowarea($column,$row)}]]
    } else {
      append line "    ."
    }
  }
  puts $line
}
foreach sram [lsort -index 0 $srams] {
  puts [format "%s x %.3f to %.3f um" {*}$sram]
}
