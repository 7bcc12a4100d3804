# MASTERS
set db [ord::get_db]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set partition_master [$db findMaster dpa_partition]
set staging_master [$db findMaster fakeram7_64x256]
if {$partition_master eq "NULL" || $staging_master eq "NULL"} {
  error "floorplan: the partition or staging SRAM LEF is not loaded"
}
set partition_width [expr {[$partition_master getWidth] / double($units)}]
set partition_height [expr {[$partition_master getHeight] / double($units)}]
set sram_width [expr {[$staging_master getWidth] / double($units)}]
set sram_height [expr {[$staging_master getHeight] / double($units)}]

# STRIP
# The neighbours north and south fix the height. From west to east the strip holds two partitions, the
# centre and two more partitions, and its width follows from the partition outline. The centre is
# 130 um wide rather than 110, because the top's logic came out at 24,600 cells against the planned
# 14,000, and at 110 the placer left it piled on the SRAM stacks.
set die_height 130.0
set core_margin 1.08           ;# four rows
set west_edge 8.0              ;# room for the buffers of the scan pins
set east_edge 4.0
set channel 11.8               ;# between the two partitions of a pair, at most 12 um once on track
set centre 130.0               ;# between the inner partitions
set sram_gap 8.0               ;# inner partition to its staging SRAMs
set stack_gap 1.08             ;# four rows between the two SRAMs of a stack
set die_width [expr {$west_edge + $east_edge + 4 * $partition_width + 2 * $channel + $centre}]

set core_south $core_margin
set core_north [expr {$die_height - $core_margin}]
if {$core_south + $partition_height > $core_north} {
  error "floorplan: a partition of $partition_height um does not fit a $die_height um strip"
}
if {2 * ($sram_gap + $sram_width) > $centre - 20.0} {
  error "floorplan: the staging SRAMs leave less than 20 um of logic in the centre"
}

# COLUMNS
# Partitions and SRAMs sit on the core's south edge. The routing channel north of the partitions carries
# the clock to their pins and the scan nets to the west edge, and the strip north of the SRAMs holds the
# stream port registers.
set partition_x [list \
  $west_edge \
  [expr {$west_edge + $partition_width + $channel}] \
  [expr {$west_edge + 2 * $partition_width + $channel + $centre}] \
  [expr {$west_edge + 3 * $partition_width + 2 * $channel + $centre}]]
set partition_y $core_south
set centre_west [expr {$west_edge + 2 * $partition_width + $channel}]
set centre_east [expr {$centre_west + $centre}]
set middle [expr {$die_width / 2}]
set input_sram_x [expr {$centre_west + $sram_gap}]
set output_sram_x [expr {$centre_east - $sram_gap - $sram_width}]
# The two SRAMs of a stack stand four rows apart. Abutted, the router left two M4 spacing violations
# between the upper SRAM's read data pins and the lower SRAM's obstruction (run top-route1).
set sram_y [list $core_south [expr {$core_south + $sram_height + $stack_gap}]]

# DIE AND CORE
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $core_margin $core_south [expr {$die_width - $core_margin}] $core_north]
