# Port partition

LEVELS += fallback_port

fallback_port_TOP := fallback_port
fallback_port_RTL ?= rtl/common/fallback_pkg.sv \
  $(filter-out rtl/common/fallback_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/port/*.sv))
fallback_port_SDC := constraints/fallback_port.sdc
fallback_port_CLOCKS := core_clk port_clk_a port_clk_b scan_clk
fallback_port_IDLE_CLOCKS := port_clk_b scan_clk
fallback_port_SIGNOFF ?= signoff/fallback_port.toml

# Macros
fallback_port_MACROS := fakeregfile_128x64 fakeregfile_64x64
fallback_port_MACRO_LEFS = $(foreach macro,$(fallback_port_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
fallback_port_MACRO_LIBS = $(foreach macro,$(fallback_port_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Modes of the stage reports
fallback_port_MODES := func50 func25 shift
fallback_port_CLOCK_MODES := func50 func25

# Modes of the ECO rounds
# The layout mode times the shift paths with the functional clocks. Shift
# itself adds hold checks on the paths between the core and port trees, which
# are asynchronous in the functional modes and share the scan clock there. A
# full repair in shift cost the functional paths 43 ps of setup, so shift
# repairs hold alone, and goes first.
fallback_port_ECO_MODES := shift layout func25
fallback_port_ECO_HOLD_MODES := shift
