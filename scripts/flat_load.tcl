# INPUTS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set code [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $nldm/asap7sc7p5t_[format $family ${flavour}VT $code]
  }
}
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeram7_64x256.lib
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc constraints/dpa_top.$mode.sdc
set missing {}
foreach file [concat $libraries $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing input: [join $missing {, }]"
}

# SPEF HEADERS
# Each SPEF must name the block that it is read for, because read_spef only warns about the nets
# that it cannot find, and those nets would then be timed without wires.
proc spef_design {file} {
  set channel [open $file]
  set design ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design] || [string match {\*NAME_MAP*} $line]} {
      break
    }
  }
  close $channel
  return $design
}
foreach file [list $top_spef $partition_spef] block {dpa_top dpa_partition} {
  set design [spef_design $file]
  if {$design ne $block} {
    error "$file is a SPEF of '$design', not of $block"
  }
}

# LIBRARIES
# The kit's cells repeat timing groups on output pins, which Liberty reading reports once a cell.
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
link_design dpa_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == dpa_partition" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "partition instances found: '$partitions', expected u_part0 to u_part3"
}

# PARASITICS
# The SPEFs are read ahead of the SDC, so that its port budgets take the mean clock arrival with wires.
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The partition's own SDC is not read here, so its derate on the lane SRAM, which has a typical view
# only, is repeated with the same figures.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# The SDC cuts the functional paths to the partitions' scan inputs with -to on their pins, which are
# endpoints only while a partition is a macro. Flat, they are hierarchical pins that read_sdc refuses
# as endpoints (STA-1551), so the same paths are cut through them, to the registers that they reach.
# Without -to the cut ends the paths at the pins, and check_setup counts those registers unconstrained.
if {$mode eq "func"} {
  set scan_inputs [get_pins u_part*/scan_in*]
  set_false_path -through $scan_inputs -to [get_fanout -from $scan_inputs -flat -endpoints_only]
}

# With SE held at 1, the clock gate's only rising arc is disabled by constant, which left some 37,000
# endpoints behind unclocked registers unconstrained while shifting. The shift mode's constant is
# therefore moved from scan_en to the scan flops' own SE pins, so that the gates pass the clock. This
# holds only while scan_en reaches nothing but buffers and SE pins, which is checked first.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs all] {
    if {[get_property $pin direction] ne "input" || ![$pin is_leaf] || [$pin is_top_level_port]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {$port eq "SE" && [string match SDF* $cell]} {
      lappend scan_enables $pin
    } elseif {!($port eq "SE" && [string match ICG* $cell]) && ![regexp {^(BUF|HB)} $cell]} {
      error "scan_en reaches [get_full_name $pin] ($cell), which the shift mode's case analysis would miss"
    }
  }
  set_case_analysis 1 $scan_enables
  unset_case_analysis [get_ports scan_en]
}
