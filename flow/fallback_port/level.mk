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
