export DESIGN_NAME = dpa_top
export DESIGN_NICKNAME = dpa_top
export PLATFORM = asap7

TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_HOME := $(abspath $(TOP_HOME)/../..)
VIEWS_DIR ?= $(PROJECT_HOME)/build/views
FAKERAM = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SOURCES
# The partition is a hard macro here. Its Liberty makes it a black box in synthesis, so none of its
# RTL is read.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/rtl/, \
  dpa_pkg.sv \
  dpa_clock_gate.sv \
  dpa_sram_64x256.sv \
  dpa_assign.sv \
  dpa_ingress.sv \
  dpa_distributor.sv \
  dpa_merge.sv \
  dpa_top.sv)
export SDC_FILE = $(PROJECT_HOME)/constraints/dpa_top.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(VIEWS_DIR)/dpa_partition.lef
export ADDITIONAL_LIBS = $(FAKERAM) \
  $(VIEWS_DIR)/dpa_partition_slow.lib
export ADDITIONAL_GDS = $(VIEWS_DIR)/dpa_partition.gds

# CORNERS
# Synthesis maps at the slow corner. The staging SRAM has one typical view, which serves both
# corners under the SDC's wider derate.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM) $(VIEWS_DIR)/dpa_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM) $(VIEWS_DIR)/dpa_partition_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_HOME)/flow/scripts/wire_rc.tcl

# SYNTHESIS
# As in the partition, LVT comes first and gives the flops, and adders are left to ABC. With RVT first
# and the stock adder map, the dealers' configuration counters missed by 177 ps after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# FLOORPLAN
# The strip is derived from the partition's outline in floorplan.tcl, which sets the die and core.
export PRE_FLOORPLAN_TCL = $(TOP_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_HOME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOME)/macros.tcl
export PDN_TCL = $(TOP_HOME)/pdn.tcl
# The macro placer still looks at the fixed macros and wants each with its halo inside the core. The
# partitions fill the core's height, so it gets no halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ROUTING LAYERS
# M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Timing-driven global placement rebuffers scan_en, whose 6,100 loads it cannot split (RSZ-2008, wire
# step options empty), and stops. Placement is therefore driven by wire length, and repair_design
# buffers the net afterwards.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0

# The congestion that the placer estimates lies over the partitions, where the outer links cross, and no
# move of cells relieves it. The routability loop then inflated cells round after round until the
# placer diverged (GPL-0305), so it is left out.
export GPL_ROUTABILITY_DRIVEN = 0

# The top's flops and clock gates are taken into the centre after global placement, a clock gate whose
# registers spread too far for one gate is cloned, and each gate's registers are drawn to within reach.
export POST_GLOBAL_PLACE_TCL = $(TOP_HOME)/centre_registers.tcl

# repair_design places the repeaters of the outer links along their Steiner routes, over the inner
# partitions, and those of the scan nets to the far partitions over the outer ones. The detailed placer
# may move them up to 150 um across and 70 um up or down, so that they reach a channel or an edge: with
# 100 um, twelve scan repeaters over u_part3 found no row (DPL-0034, run top-p4).
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 70}

# Every repair_design keeps 20% of the slew and capacitance limits in hand. Repaired to the limits at
# global route, 530 pins were over the slew limit once the centre's nets had been routed round each
# other (run top-final1, worst 667 ps against 320).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The top's own chains are stitched, and the partitions and staging SRAMs come off the clock net, before
# the tree. After it, the partitions get a trunk of their own, the SRAMs join the register tree, and the
# SDC is read again for the port budgets, so the stock repair in this step is skipped. Hold is repaired
# with 10 ps to spare, as in the partition. With 20 ps, the stitched scan links took 5,500 hold buffers,
# 10.5% of the top's cell area (run top-cts2).
export SCAN_STITCH_TCL = $(PROJECT_HOME)/flow/scripts/scan_stitch.tcl
export PRE_CTS_TCL = $(TOP_HOME)/pre_tree.tcl
export POST_CTS_TCL = $(TOP_HOME)/post_tree.tcl
export TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Leaves of at most 20 sinks within 20 um. With the tree builder's own clustering, gated branches of
# 128 registers had leaves 40 um from their sinks, and 41 register clock pins were over sign-off's
# 60 ps clock slew at TT (run top-signoff1, worst 168 ps on a merge receive register).
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20

# GLOBAL ROUTE
# Over the partitions the global router counts no vertical track in the gcell rows under the M8 straps,
# although M7 there holds only the supply straps, so 50 to 60 edges stay over capacity by one net each.
# Global routing is allowed to end with them, and the detailed router takes the real tracks.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOME)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOME)/route_repair.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# DETAILED ROUTE
# The router stops after 40 passes, in the route stage and in each ECO step. In run main-full9 the
# route stage reached one violation after about 35 passes (an M3 spacing of 1 nm between a clock leaf
# wire and a pad of the supply's M2 to M5 via stack), and the passes after 50 then took up to 101
# minutes each without clearing it. The route stage's wires only give the first ECO step its
# parasitics, since that step takes off every signal net's wires and routes them again. An ECO step
# writes the violations left after 40 passes to its report and goes on, and sign-off's design rule
# check judges them (flow/top/eco_procs.tcl).
export DETAILED_ROUTE_END_ITERATION = 40

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_HOME)/final_layers.tcl
