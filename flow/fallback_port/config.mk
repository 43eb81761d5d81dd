# Port partition layout settings

LEVEL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(LEVEL_FLOW)/../common)

export DESIGN_NAME = fallback_port
export DESIGN_NICKNAME = fallback_port
export PLATFORM = asap7

# Netlist and constraints
# The netlist is handed in as 1_2_yosys.v and the constraints of the layout
# mode as 1_2_yosys.sdc. LEVEL_SDC stays set for the later stages, where the
# flow no longer has SDC_FILE.
export SDC_FILE = $(LEVEL_SDC)
export VERILOG_FILES =

# Libraries
# The first threshold gives the flow's tie, tap, filler and hold cells. The
# register files have one typical view, used at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core is square and sized in the floorplan hook for 54% utilization of
# the netlist with its scan flops. Its margin of 2.16 um keeps rows and
# tracks of M4 and M5 in step from the die's corner.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(LEVEL_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Macros
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# Power grid
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl

# Scan
# Each chain names the root of its clock net: chains 0 and 1 the core_clk
# port, chains 2 and 3 the port clock mux. The flops are swapped after the
# floorplan and stitched after a first global placement.
export SCAN_CHAIN_ROOTS = core_clk core_clk u_clock_mux.u_test_mux/* u_clock_mux.u_test_mux/*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.62

# Clock trees
# Before the trees are built, the port clock mux is gathered at the port
# clock pins and the register files are taken off the clock nets. After them,
# the register files hang on the register trees, and each clock gets a chain
# of delay buffers up to its insertion target at the slow corner, in ps from
# the core_clk pin and from a leg pin through the mux. Part of the port
# clock's delay may go behind the test mux, so that the scan clock reaches
# both trees alike at the fast corner. The constraints are then read again,
# and setup and hold repaired.
export PRE_CTS_TCL = $(LEVEL_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(LEVEL_FLOW)/clock_finish.tcl
export CTS_ARGS = -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TARGET_CORNER = slow
export CLOCK_BALANCE_CORNER = fast
export CORE_CLOCK_INSERTION = 200
export PORT_CLOCK_INSERTION = 420
export LEG_BUFFER_CELL = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R

# Repair
# Hold keeps 5 ps more than the minimum, because hold inside a partition
# reads a few ps worse in flat timing of the top than alone. Setup keeps 5 ps
# too, so that a repair that stops just short of its aim still meets timing.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# Routing
# Detailed routing starts only if global routing leaves hold met and setup
# within this many ps.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/route_gate.tcl
export ROUTE_SETUP_MISS = 20

# GDS
# The register files have no layout of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# Reports
export SKIP_REPORT_METRICS = 1
