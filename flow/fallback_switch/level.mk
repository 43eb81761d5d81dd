# Fallback switch top level

LEVELS += fallback_switch

fallback_switch_TOP := fallback_switch
fallback_switch_RTL ?= rtl/common/fallback_pkg.sv \
  $(filter-out rtl/common/fallback_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
fallback_switch_SDC := constraints/fallback_switch.sdc
fallback_switch_CLOCKS := core_clk cfg_clk scan_clk \
  $(foreach port,0 1 2 3 4 5 6 7,port$(port)_clk_a port$(port)_clk_b)
fallback_switch_SIGNOFF ?= signoff/fallback_switch.toml

# Partition abstract
# The top reads fallback_port as a block: one LEF, and a Liberty view per
# corner (slow, typical and fast) in mode func50. The views come from the
# partition's final database, which is its routed database after the ECO
# round, unless fallback_port_ABSTRACT_SOURCE names another stage.
fallback_port_ABSTRACT_SOURCE ?= final
fallback_port_ABSTRACT_DIR = $(BUILD)/fallback_port/abstract
fallback_port_ABSTRACT_LEF = $(fallback_port_ABSTRACT_DIR)/fallback_port.lef
fallback_port_ABSTRACT_LIBS = $(foreach corner,slow typical fast,$(fallback_port_ABSTRACT_DIR)/fallback_port_$(corner).lib)
fallback_port_ABSTRACT_LATENCY = $(fallback_port_ABSTRACT_DIR)/fallback_port_slow.latency
fallback_port_ABSTRACT_SOURCE_DEF = $(BUILD)/fallback_port/$(fallback_port_ABSTRACT_SOURCE).def

# $(call write_abstract,CORNER,CELL_LIBS,EXTRA)
write_abstract = SIGNOFF_MODE=func50 PLATFORM_DIR=$(PLATFORM_DIR) \
  ABSTRACT_DB=$(BUILD)/fallback_port/$(fallback_port_ABSTRACT_SOURCE).odb \
  ABSTRACT_STAGE=$(fallback_port_ABSTRACT_SOURCE) \
  ABSTRACT_SDC=$(fallback_port_ABSTRACT_DIR)/fallback_port.sdc \
  ABSTRACT_LIBS='$(2) $(fallback_port_MACRO_LIBS)' \
  ABSTRACT_LIBRARY=fallback_port_$(1) \
  ABSTRACT_LIB=$(fallback_port_ABSTRACT_DIR)/fallback_port_$(1).lib \
  ABSTRACT_SPEF=$(fallback_port_ABSTRACT_DIR)/fallback_port_$(1).spef \
  ABSTRACT_LATENCY=$(fallback_port_ABSTRACT_DIR)/fallback_port_$(1).latency $(3) \
  $(layout_script) flow/fallback_switch/abstract.tcl > $(fallback_port_ABSTRACT_DIR)/$(1).log 2>&1

.PHONY: fallback_port-abstract
fallback_port-abstract: $(fallback_port_ABSTRACT_LEF) $(fallback_port_ABSTRACT_LIBS)

# The views are written without the driving cell, which the model would
# otherwise count into every arc.
$(fallback_port_ABSTRACT_DIR)/fallback_port.sdc: $(fallback_port_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# Stage the views by content, as the partition's own stages are
$(fallback_port_ABSTRACT_DIR)/abstract.inputs: FORCE | $(fallback_port_ABSTRACT_SOURCE_DEF) \
  $(fallback_port_ABSTRACT_DIR)/fallback_port.sdc
	$(call hash_inputs,$(fallback_port_ABSTRACT_SOURCE_DEF) $(fallback_port_ABSTRACT_DIR)/fallback_port.sdc \
	  flow/fallback_switch/abstract.tcl $(fallback_port_MACRO_LIBS),$(fallback_port_ABSTRACT_SOURCE))

$(fallback_port_ABSTRACT_LEF) $(fallback_port_ABSTRACT_DIR)/fallback_port_slow.lib $(fallback_port_ABSTRACT_LATENCY) &: $(fallback_port_ABSTRACT_DIR)/abstract.inputs
	@echo "fallback_port: abstract and slow view from $(fallback_port_ABSTRACT_SOURCE)"
	$(call write_abstract,slow,$(call corner_cell_libs,SS),ABSTRACT_LEF=$(fallback_port_ABSTRACT_LEF))

$(fallback_port_ABSTRACT_DIR)/fallback_port_typical.lib: $(fallback_port_ABSTRACT_DIR)/abstract.inputs
	@echo "fallback_port: typical view from $(fallback_port_ABSTRACT_SOURCE)"
	$(call write_abstract,typical,$(call corner_cell_libs,TT))

$(fallback_port_ABSTRACT_DIR)/fallback_port_fast.lib: $(fallback_port_ABSTRACT_DIR)/abstract.inputs
	@echo "fallback_port: fast view from $(fallback_port_ABSTRACT_SOURCE)"
	$(call write_abstract,fast,$(call corner_cell_libs,FF))

# Macros
# The partition is a block of its abstract. The flow takes its views from
# PARTITION_ABSTRACT_DIR.
fallback_switch_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fallback_port
fallback_switch_MACRO_LEFS = $(foreach macro,$(filter-out fallback_port,$(fallback_switch_MACROS)), \
  $(PLATFORM_DIR)/lef/$(macro).lef) $(fallback_port_ABSTRACT_LEF)
fallback_switch_MACRO_LIBS = $(foreach macro,$(filter-out fallback_port,$(fallback_switch_MACROS)), \
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(fallback_port_ABSTRACT_DIR)/fallback_port_slow.lib
fallback_switch_VIEWS = $(fallback_port_ABSTRACT_LEF) $(fallback_port_ABSTRACT_LIBS) $(fallback_port_ABSTRACT_LATENCY)
export PARTITION_ABSTRACT_DIR = $(abspath $(fallback_port_ABSTRACT_DIR))

# Sign off the partition before the top, whose check of the levels reads
# the partition's run
fallback_switch-signoff: | fallback_port-signoff

# Build the partition's views before the top reads them
$(BUILD)/fallback_switch/synth.inputs $(BUILD)/fallback_switch/floorplan.inputs: $(fallback_switch_VIEWS)

# Modes of the stage reports
fallback_switch_MODES := func50 func25 shift
fallback_switch_CLOCK_MODES := func50

# Routing
# On the second pass the repair after global routing buffered 34,059 nets
# into or over the partitions with 38,962 buffers, and the top routed
# without it. Those were the layout tool's crosstalk cures: on the routed
# top one repair call buffered 18,345 nets with them and 13 without. With
# the cures off (tools/hooks) the repair runs again. The top routes without
# the timing gate, which would stop on the hold that global-route
# parasitics take from the tree's repair; the ECO rounds on the routed
# database repair what extraction shows.
fallback_switch_ROUTE_SETTINGS := POST_GLOBAL_ROUTE_TCL=

# Final report
# The flow's own drop analysis stops at the M8 and M9 straps, to which the
# platform gives no resistance (PSM-0021). The top's drop is judged by the
# sign-off's analysis from the bump feed points instead.
fallback_switch_FINAL_SETTINGS := PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

# Modes of the ECO rounds
# The layout round repairs setup and hold on extracted wires. As in the
# partition, the shift round
# repairs hold alone, in mode layout_shift: shift with the client pins left
# to the partitions, as the layout mode leaves them. In shift itself the
# partitions' func50 views time those pins against their port clock trees,
# and the second pass's shift round spent 14,460 hold buffers on them.
# func25 has no round of its own, because the partitions' views are written
# in func50, and its client pins would be timed against the A leg's arcs.
#
# Every round aims just under 0, as the stages before the ECO do
# (config.mk). At 5 ps the repair also pads the ends that meet hold
# narrowly: on the fifth pass's first build the last layout round put 7,898
# hold buffers with no endpoint failing, and sign-off then found setup up
# to 11.7 ps short on five paths into u_port7 and u_port0, one of them behind
# three hold buffers. The rounds repair against the open extractor's
# parasitics, which sign-off uses too: the layout tool's own extraction met
# the repeaters' hold into u_port3 by 8.6 ps on the fourth pass's layout,
# where sign-off found -17.8 ps, and the same timer on sign-off's parasitics
# gave -17.9 ps. Detailed routing after a round moves the clock trunks too,
# so a second layout round repairs, or only measures, what the rounds before
# it left, and a last shift round does the same for shift: on the fifth
# pass's second build the layout rounds after the shift round left
# s_axi_awaddr[14] and [8] 3.4 ps short of hold in shift at sign-off.
fallback_switch_ECO_MODES := layout layout_shift layout layout layout_shift
fallback_switch_ECO_HOLD_MODES := layout_shift
fallback_switch_ECO_OPEN_EXTRACTION := 1

# Bump feed points for the sign-off's drop analysis
# The power grid script writes them at the floorplan. The committed copy is
# what sign-off reads, so it is written again whenever the grid changes.
.PHONY: fallback_switch-feed-points
fallback_switch-feed-points:
	test -f $(fallback_switch_RESULTS)/feed_points.toml
	{ echo "# Bump feed points of the top, written by flow/fallback_switch/feed_points.tcl"; \
	  echo "# through 'make fallback_switch-feed-points'. Do not edit."; \
	  cat $(fallback_switch_RESULTS)/feed_points.toml; } > signoff/fallback_switch.feed_points.toml
