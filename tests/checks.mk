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

.PHONY: mux-pulse mux-pulse-fails reset-check reset-check-fails bench-wrap bench-clients12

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

# Delays near the wrap of the time base
# The testbench's wrap run lasts about 470 us of simulated time, far beyond
# the sign-off's budget for all bench runs, so it runs here instead.
bench-wrap:
	mkdir -p $(TESTS_BUILD)/wrap
	$(PYTHON) -c "import json; d = json.load(open('designs/fallback_switch.json')); print('\n'.join(d['files'] + ['rtl/macro_models/%s.sv' % m for m in d['macros'] if m.startswith('fake')] + d['bench']['files']))" > $(TESTS_BUILD)/wrap/files.f
	@$(TESTS_SIMULATE) -f $(TESTS_BUILD)/wrap/files.f --top fallback_switch_tb --timescale 1ns/1ps \
	  +test=wrap +period_ns=0.8889 > $(TESTS_BUILD)/wrap/run.log 2>&1; status=$$?; \
	tail -3 $(TESTS_BUILD)/wrap/run.log; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(TESTS_BUILD)/wrap/run.log || \
	  ! tail -1 $(TESTS_BUILD)/wrap/run.log | grep -q "^BENCH PASS"; then \
	  echo "bench-wrap: FAIL (exit $$status)"; exit 1; fi; \
	echo "bench-wrap: PASS"

# Request turns and refill at 12 clients
# The delivered netlist has 6 clients a port, so the run takes a copy of the
# package with CLIENTS = 12 from the build folder. The turns run then adds a
# 25G port pair with 12 clients beside its 50G pair, and refill12 and
# latecatchup12 run only at 12 clients. A build that does not report 12
# clients cannot run the check and exits with 2.
CLIENTS12_BUILD = $(TESTS_BUILD)/clients12
CLIENTS12_TESTS = turns,refill12,latecatchup12

bench-clients12:
	mkdir -p $(CLIENTS12_BUILD)
	sed 's/^\(  parameter int CLIENTS = \)[0-9]*;/\112;/' rtl/common/fallback_pkg.sv > $(CLIENTS12_BUILD)/fallback_pkg.sv
	@grep -q "^  parameter int CLIENTS = 12;" $(CLIENTS12_BUILD)/fallback_pkg.sv || \
	  { echo "bench-clients12: CLIENTS not found in rtl/common/fallback_pkg.sv"; exit 2; }
	$(PYTHON) -c "import json, sys; d = json.load(open('designs/fallback_switch.json')); \
	  package = 'rtl/common/fallback_pkg.sv'; package in d['files'] or sys.exit('no ' + package); \
	  files = ['$(CLIENTS12_BUILD)/fallback_pkg.sv' if f == package else f for f in d['files']]; \
	  print('\n'.join(files + ['rtl/macro_models/%s.sv' % m for m in d['macros'] if m.startswith('fake')] + d['bench']['files']))" \
	  > $(CLIENTS12_BUILD)/files.f || exit 2
	@echo "bench-clients12: running +test=$(CLIENTS12_TESTS) at 12 clients"
	@$(TESTS_SIMULATE) -f $(CLIENTS12_BUILD)/files.f --top fallback_switch_tb --timescale 1ns/1ps \
	  +test=$(CLIENTS12_TESTS) +period_ns=0.8889 > $(CLIENTS12_BUILD)/run.log 2>&1; status=$$?; \
	grep "^  client" $(CLIENTS12_BUILD)/run.log; tail -1 $(CLIENTS12_BUILD)/run.log; \
	if ! grep -q "ports of 12 clients" $(CLIENTS12_BUILD)/run.log; then \
	  echo "bench-clients12: the build did not run at 12 clients (exit $$status)"; exit 2; fi; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(CLIENTS12_BUILD)/run.log || \
	  ! tail -1 $(CLIENTS12_BUILD)/run.log | grep -q "^BENCH PASS"; then \
	  echo "bench-clients12: FAIL (exit $$status)"; exit 1; fi; \
	echo "bench-clients12: PASS"
