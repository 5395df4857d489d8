# pondweed_qm on OpenROAD-flow-scripts, asap7
# Paths are relative to the repository root, from which the top-level Makefile runs the flow.

# Design
export DESIGN_NAME = pondweed_qm
export DESIGN_NICKNAME = pondweed_qm
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc

# SRAM macros
MACROS = fakeregfile_128x64 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT gives the flip-flops and clock buffers, RVT is mapped beside it, and SLVT is only
# reached by timing repair. Synthesis maps at the slow corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Yosys's own ABC pass stays in ahead of the final mapping. Against -noabc it gave a placed
# WNS 59 ps better and 38% less TNS for 1.5% more cells, and the area script was worse still.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS =
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan
# The frozen 4:1 outline, with the long edges north and south. The macros stand against
# the core's top edge, which lies on both the row and the M4 track grid.
export DIE_AREA = 0 0 370 92.5
export CORE_AREA = 1.08 1.08 368.92 90.72
export POST_FLOORPLAN_TCL = flow/scan_insert.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# Placement
# Timing-driven and routability-driven. The density target is the cells' own lower bound
# plus 5% of the free area. With a tenth, the third release run left both ends of the core
# empty and packed the centre to 79% (padded), where the detailed router's markers
# gathered, so the target now spreads the cells over the whole core. Cells are padded so that neighbours' M1 pins keep
# room for their M2 access; without padding, detailed routing left tens of thousands of
# M2 end-of-line and short violations (run record "Release run").
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.05
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl

# Clock tree
# The tree is built without the builder's own repair. The hook then reads the SDC again
# with the tree in place, so the port budgets count from the built tree's mean arrival,
# and repairs setup and hold at both corners.
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Leaf clusters of at most 20 sinks within 25 um. The builder's defaults left register gates
# driving 30 to 65 flops over tens of microns, and the flow's SDC asks for 60 ps at every
# clock pin at the slow corner.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# Trunk buffers every 60 um. On the first closure trial the builder's spacing left three upper
# nets of the core register tree 165 um long behind one buffer, at 136 to 180 ps of slew.
export CTS_BUF_DISTANCE = 60

# Buffers and loads of the tree
# Left to itself the builder made every clock buffer BUFx24 (2,373 of them on the second
# gating round's tree) and added about 1,200 dummy load cells to balance branches, all of
# which switch with the clock. CTS_ARGS replaces the stage's own arguments, so the three
# settings above are given again.
# The settings stamp reads one line, so the arguments stay on one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 -sink_clustering_size 20 -sink_clustering_max_diameter 25 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -dont_use_dummy_load
export PQ_SDC = constraints/flow.sdc
# The hold margin covers the 4 to 6 ps by which a block's hold reads worse in flat timing
# at the top than alone. The third run's 15 ps gave 7,466 hold buffers, 2,575 of them
# driving scan inputs and 2,263 driving further hold buffers.
export HOLD_SLACK_MARGIN = 5

# Routing
# Slew, setup and hold are repaired with global-route parasitics before detailed routing,
# so that the router sees the repaired netlist. On the second release run's global route
# the slew repair took a minute and lifted the worst setup slack from -255 to -115 ps,
# and setup repair then met it in 35 minutes on three threads (run record "Second release run").
export SKIP_INCREMENTAL_REPAIR = 0

# Global routing puts long and critical nets on the upper, less resistive layers.
export ENABLE_RESISTANCE_AWARE = 1

# Detailed routing runs the router's whole schedule, to zero violations. Cropped windows
# fell from 1,944 to 238 violations in the iteration after the first pass, and the block
# needs about five hours on fifteen threads (run record "Detailed routing convergence"). The router cannot
# resume its schedule from a saved database, so the stage is one run.
# Before it starts, the clock trunk rule goes back to each layer's own width, keeping its
# double spacing: wide M5 trunk wires left rect-only markers that the router never removed
# (flow/pre_route.tcl).
export PRE_DETAIL_ROUTE_TCL = flow/pre_route.tcl

# Final report and GDS
# The SRAM macros have no layout of their own in the platform, so their cells stay empty
# in the GDS.
export PRE_FINAL_REPORT_TCL = flow/final.tcl
export GDS_ALLOW_EMPTY = fake.*
