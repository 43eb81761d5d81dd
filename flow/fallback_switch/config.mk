# Top level layout settings

LEVEL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW := $(abspath $(LEVEL_FLOW)/../common)

export DESIGN_NAME = fallback_switch
export DESIGN_NICKNAME = fallback_switch
export PLATFORM = asap7

# Netlist and constraints
# As in the partition, the netlist comes in as 1_2_yosys.v and the
# constraints of the layout mode as 1_2_yosys.sdc.
export SDC_FILE = $(LEVEL_SDC)
export VERILOG_FILES =

# Libraries
# The memories and register files have one typical view, used at both
# corners. The partition has a view of its own for each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export PARTITION_LEF = $(PARTITION_ABSTRACT_DIR)/fallback_port.lef
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_ABSTRACT_DIR)/fallback_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_ABSTRACT_DIR)/fallback_port_fast.lib

# Floorplan
# The die holds eight partitions of 138.24 um with nine channels of 9.936 um
# (23 steps of the 0.432 um placement grid), the two ends included, which
# makes it 1195.344 um wide. From south to north it holds a 6.48 um margin,
# the partitions, an 80 um bus band, the 84 um memory row and a north
# margin of 4.48 um, 313.2 um in all, which is 1144 rows inside the core.
# The partition placement stops if the partition's abstract leaves a
# channel wider than PARTITION_CHANNEL_MAX, or does not fit.
export DIE_AREA = 0 0 1195.344 313.2
export CORE_AREA = 2.16 2.16 1193.184 311.04
export PARTITION_SOUTH = 6.48
export PARTITION_CHANNEL_MAX = 10.0
export FOOTPRINT_TCL = $(LEVEL_FLOW)/partitions.tcl

# Scan
# Chains 0 to 31 run through the partitions, four each. The top's own
# registers make chains 32 to 35: three on the core clock and one on the
# configuration clock, each named by the root of its clock net. The flops
# are swapped after the floorplan and stitched after a first global
# placement.
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_CHAIN_ROOTS = $(foreach chain,$(shell seq 32),-) \
  u_core_clock_mux/* u_core_clock_mux/* u_core_clock_mux/* u_cfg_divider.u_test_mux/*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Layout tool settings
# They are kept in the database from the floorplan on (tools/hooks).
export PRE_FLOORPLAN_TCL = $(abspath $(LEVEL_FLOW)/../../tools/hooks/fallback_switch_floorplan.tcl)

# Routing layers
# Signals use M1 to M7. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Macros
# Each slice pair of the cell memory keeps its write register and read mux
# in the gap between its two macros, and the pairs stand a channel apart.
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export BUS_BAND = 80.0
export PAIR_GAP = 6.48
export PAIR_SPACING = 39.744
export MACRO_HALO = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(LEVEL_FLOW)/taps.tcl

# Power grid
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_FLOW)/feed_points.tcl

# Placement
# The top's own cells fill a few percent of the core. The density target
# keeps each unit's cells together near the pins and macros that it serves.
export PLACE_DENSITY = 0.60

# Repair
# Hold repair aims just under 0. With a margin above 0 the layout tool's
# repair also pads the ends that meet it narrowly: on the fourth pass the
# repair after global routing put 9,204 hold buffers on 195 failing
# endpoints in the first build and 6,834 on 258 in the second, whose
# overflow then rose from 64 to 3,091 tracks in the bus band over the
# partitions, where the core trunk lost its upper layers. The ECO's layout
# rounds keep 5 ps (level.mk).
export POST_RESIZE_TCL = $(LEVEL_FLOW)/repair.tcl
export HOLD_SLACK_MARGIN = -0.01
export SETUP_SLACK_MARGIN = 5

# Clock trees
# Before the trees are built, every clock pin gets a buffer, the core clock
# is split into branches for the top's registers, the partitions' core_clk
# pins and the divider, and the memories are taken off it. After them, the
# memories hang on the register tree, and each branch gets a chain of delay
# buffers up to its target at the slow corner: the core insertion at the
# top's registers, the same at the partitions' registers by way of their own
# insertion, and the configuration clock's insertion at its registers. The
# partitions' core_clk and scan_clk pins hang on trunks of their own, binary
# trees of TRUNK_BUFFER_CELL with a repeater every TRUNK_SPAN um, the core
# trunk TRUNK_BAND_OFFSET um north of the partitions and the scan trunk in
# the south margin. The configuration registers hang on a tree of the same
# buffers, with one leaf buffer for every CFG_LEAF_SIZE of them. The scan
# pins follow the core pins at the fast corner, and in shift the
# configuration registers follow the core registers.
export PRE_CTS_TCL = $(LEVEL_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(LEVEL_FLOW)/clock_finish.tcl
export CTS_ARGS = -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TARGET_CORNER = slow
export CLOCK_BALANCE_CORNER = fast
export CORE_CLOCK_INSERTION = 595
# The configuration tree's target is 420 ps. On the third pass the tree
# step left it 10 ps over and routing added 8 ps, 446 ps at the latest
# register against 441, so the step aims 15 ps under.
export CFG_CLOCK_INSERTION = 405
export PARTITION_LATENCY = $(PARTITION_ABSTRACT_DIR)/fallback_port_slow.latency
export PIN_BUFFER_CELL = BUFx4_ASAP7_75t_L
export BRANCH_BUFFER_CELL = BUFx16f_ASAP7_75t_L
export MUX_BUFFER_CELL = BUFx6f_ASAP7_75t_L
export DIVIDER_INVERTER_CELL = INVx3_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
export TRUNK_BUFFER_CELL = BUFx16f_ASAP7_75t_L
export TRUNK_SPAN = 150
export TRUNK_BAND_OFFSET = 9.0
export CFG_LEAF_SIZE = 16
export PHASE_REGISTER_INSET = 3.0
export TRUNK_WIDTHS = M4 0.12 M5 0.12 M6 0.16 M7 0.16
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
# The routed core trunk came this much later than the tree step's estimate
# on the second pass (mean over the partitions' core_clk pins, ps).
export CORE_TRUNK_ROUTING_SLOW = 61
export CORE_TRUNK_ROUTING_FAST = 35
# The routed scan trunk came this much later than the estimate on the
# fourth pass (mean over the partitions' scan_clk pins, ps).
export SCAN_TRUNK_ROUTING_SLOW = -15
export SCAN_TRUNK_ROUTING_FAST = -18.5
export TOP_TREE_ROUTING_SLOW = 0
export CFG_SCAN_ROUTING_FAST = 0
export SCAN_CLOCK_LEAD = 0

# SLVT clock network
# The top's clock network is SLVT, as first built in the clock trial of
# runs/19_whole_runs_and_clock_trials.rst. With LVT trunks and an RVT tree
# the partitions' core_clk pins come at 455 ps at the slow corner, which
# puts their registers 40 ps over the target, and the top's registers,
# delayed to follow them, take 1.80 times as long at the slow corner as at
# the fast one against the partitions' 1.56, so that the partitions'
# registers come 80 ps after the top's at the fast corner. With SLVT cells
# both branches scale alike (1.52 and 1.45). On the layout of the egress
# share the LVT network left the core clock's skew at 128.9 ps at the fast
# corner, and the SLVT network 86.2 ps. The routing lags are those measured
# in the trial's builds with the open extractor's parasitics. The scripts
# read the switch as CLOCK_TRIAL, and CLOCK_TRIAL=0 builds the LVT network.
export CLOCK_TRIAL ?= 1
ifeq ($(CLOCK_TRIAL),1)
# The top's registers spread up to 28 ps above their mean at the slow
# corner, so the chains aim the mean 5 ps under the 595 ps target.
export CORE_CLOCK_INSERTION = 590
export PIN_BUFFER_CELL = BUFx4_ASAP7_75t_SL
export BRANCH_BUFFER_CELL = BUFx16f_ASAP7_75t_SL
export MUX_BUFFER_CELL = BUFx6f_ASAP7_75t_SL
export CORE_MUX_VT = SL
export TRUNK_BUFFER_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_SL
# The partitions' registers came 87 ps after the estimate of their core_clk
# pins plus the partition's own insertion at the slow corner: about 65 ps
# in the routed trunk, which weaves between M6 and M7 through the bus band,
# and the rest inside the partition, whose pin is driven through a wire
# where the partition's own view has an ideal edge. At the fast corner the
# routed core pins of the egress share's layout came 33 ps later than
# allowed for (325.1 ps against the scan pins' 287.1 ps), which left the
# scan pins 38 ps ahead in shift in place of SCAN_CLOCK_LEAD.
export CORE_TRUNK_ROUTING_SLOW = 87
export CORE_TRUNK_ROUTING_FAST = 98
export SCAN_TRUNK_ROUTING_SLOW = -10.6
export SCAN_TRUNK_ROUTING_FAST = 10
# The top's registers came this much after the legalized estimate (ps).
export TOP_TREE_ROUTING_SLOW = -9.5
# In shift the configuration registers came 63 ps after the core registers
# at the fast corner, and 134 ps at the slow one, with their scan chain of
# 30 delay buffers balanced on the estimate.
export CFG_SCAN_ROUTING_FAST = 63
# In shift the partitions' scan_clk pins lead their core_clk pins by this
# much at the fast corner (ps). No lead meets the hold of both kinds of
# crossing inside a partition (finding V20), and 5 ps leaves both at about
# -15 ps.
export SCAN_CLOCK_LEAD = 5
endif

# Routing
# Detailed routing starts only if global routing leaves hold met and setup
# within this many ps.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/route_gate.tcl
# The core trunk keeps to the upper layers (tools/hooks).
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(LEVEL_FLOW)/../../tools/hooks/fallback_switch_global_route.tcl)
export ROUTE_SETUP_MISS = 20

# GDS
# The memories and register files have no layout of their own. The
# partitions' layout comes from their final GDS.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(abspath $(PARTITION_ABSTRACT_DIR)/../final.gds)

# Reports
export SKIP_REPORT_METRICS = 1
