# Simulation checks

# A check exits with 1 on a miss and with 2 when it cannot run. Its -fails
# target runs it on a broken copy made under the build folder and passes
# only on a miss, so a check that cannot run fails both targets.
TESTS_BUILD = $(BUILD)/tests

TESTS_SIMULATE = $(simulate) $(simulate_options)

# $(call expect_miss,COMMAND,NAME,BROKEN)
define expect_miss
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): the check caught $(3)"; \
	else echo "$(2): the check did not catch $(3) (exit $$status)"; exit 1; fi
endef

.PHONY: mux-pulse mux-pulse-fails reset-check reset-check-fails

# Port clock mux pulses
MUX_PULSE = $(PYTHON) tests/mux_pulse/run_mux_pulse.py --simulator '$(TESTS_SIMULATE)'

mux-pulse:
	$(MUX_PULSE) --work $(TESTS_BUILD)/mux_pulse

mux-pulse-fails:
	$(call expect_miss,$(MUX_PULSE) --work $(TESTS_BUILD)/mux_pulse_direct --direct-select,mux-pulse,the select driving the output mux directly)

# Control outputs after reset, both levels
# The broken copy is the cell writer without the reset of cell_wr_valid.
RESET_CHECK = $(PYTHON) tests/reset/run_reset_check.py --simulator '$(TESTS_SIMULATE)'
RESET_CHECK_DROPPED = rtl/port/cell_writer.sv:cell_wr_valid

reset-check:
	$(RESET_CHECK) --work $(TESTS_BUILD)/reset

reset-check-fails:
	$(call expect_miss,$(RESET_CHECK) --work $(TESTS_BUILD)/reset_dropped --drop-reset $(RESET_CHECK_DROPPED),reset-check,a lost reset of $(RESET_CHECK_DROPPED))

# Scan shift of the routed netlists
# The top's partitions are the partition's routed netlist. The targets read
# final.v as it stands and build nothing, so run them after LEVEL-final.
fallback_port_SCAN_NETLISTS = --netlist $(BUILD)/fallback_port/final.v
fallback_switch_SCAN_NETLISTS = --netlist $(BUILD)/fallback_switch/final.v \
  --partition-netlist $(BUILD)/fallback_port/final.v

# $(1) is the level
define scan_shift_rules
.PHONY: $(1)-scan-shift $(1)-scan-shift-fails
$(1)_SCAN_SHIFT = $(PYTHON) tests/scan_shift/run_scan_shift.py --level $(1) $$($(1)_SCAN_NETLISTS) \
  --platform-dir $(PLATFORM_DIR) --simulator '$(TESTS_SIMULATE)'

$(1)-scan-shift:
	$$($(1)_SCAN_SHIFT) --work $(TESTS_BUILD)/scan_shift/$(1)

$(1)-scan-shift-fails:
	$$(call expect_miss,$$($(1)_SCAN_SHIFT) --work $(TESTS_BUILD)/scan_shift/$(1)_cut --cut-chain auto,$(1)-scan-shift,a chain cut at one flop)
endef
$(foreach level,fallback_port fallback_switch,$(eval $(call scan_shift_rules,$(level))))
