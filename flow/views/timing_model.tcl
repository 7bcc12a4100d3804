set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_ODB)

# LIBRARIES
# Every threshold flavour of the corner is read, since the partition may use any of them.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set code [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {L R SL} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}VT_${code}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}VT_${code}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}VT_${code}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}VT_${code}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}VT_${code}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x64.lib

# DESIGN AND CONSTRAINTS
read_db $source
# The constraints leave the ports' driving cells out of a view (see the partition's constraints).
set ::timing_views 1
read_sdc $::env(VIEWS_SDC)

# The top applies its own derates and uncertainty to the partition's arcs, so the view is written
# without the partition's.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# PARASITICS AND CLOCK
if {![regexp {^(\d)_} [file tail $source] -> stage]} {
  error "views: $source does not name its flow stage"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$stage >= 5 && [file exists $::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
file mkdir $::env(VIEWS_DIR)
set library $::env(VIEWS_DIR)/dpa_partition_$corner.lib
write_timing_model -library_name dpa_partition_$corner -cell_name dpa_partition $library

# Before the tree the clock is ideal, yet write_timing_model still records the delay of the unbuffered
# clock nets as clock tree paths, which the top would then take off every pin check of the partition.
# Those arcs are removed from views of a database without a tree.
if {$stage < 4} {
  set file [open $library]
  set text [read $file]
  close $file
  set arc {\n\s*timing\(\) \{\n\s*timing_sense : \w+;\n\s*timing_type : (min|max)_clock_tree_path;}
  append arc {\n\s*cell_rise\(scalar\) \{[^\}]*\}\n\s*cell_fall\(scalar\) \{[^\}]*\}\n\s*\}}
  regsub -all $arc $text {} text
  if {[string first clock_tree_path $text] >= 0} {
    error "views: a clock tree arc in $library has an unexpected form"
  }
  set file [open $library w]
  puts -nonewline $file $text
  close $file
}
