# Layout checks

# The checks read the final files of the levels as they stand and never
# start a stage of the flow. A missing file stops them.
CHECKS = $(BUILD)/checks

# Flat timing
# FLAT_LEVEL is the level that is timed. At the top each fallback_port
# instance is linked to the partition's final netlist and takes its SPEF
# under the instance's path. FLAT_LEVEL=fallback_port times the partition
# alone, against its own 200 ps share of the core clock's insertion.
FLAT_LEVEL ?= fallback_switch
FLAT_DIR = $(CHECKS)/flat_$(FLAT_LEVEL)
FLAT_MODES := func50 func25 shift
FLAT_CORNERS := slow fast
CLOCK_CORNERS := slow typical fast
FLAT_MACROS = $(sort $(filter-out fallback_port,$(fallback_port_MACROS) $(fallback_switch_MACROS)))
FLAT_MACRO_LIBS = $(sort $(filter $(PLATFORM_DIR)/lib/NLDM/%,$(fallback_port_MACRO_LIBS) $(fallback_switch_MACRO_LIBS)))
flat_cell_libs = $(call corner_cell_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))

ifeq ($(FLAT_LEVEL),fallback_port)
FLAT_NETLISTS = $(BUILD)/fallback_port/final.v
FLAT_BLOCK :=
CORE_INSERTION := 200
CFG_INSERTION :=
else
FLAT_NETLISTS = $(BUILD)/fallback_port/final.v $(BUILD)/fallback_switch/final.v
FLAT_BLOCK := fallback_port
CORE_INSERTION := 595
CFG_INSERTION := 420
endif
FLAT_SPEF = $(CHECKS)/parasitics/$(FLAT_LEVEL).spef
FLAT_BLOCK_SPEF = $(CHECKS)/parasitics/fallback_port.spef
FLAT_INPUTS = $(FLAT_NETLISTS) $(FLAT_SPEF) $($(FLAT_LEVEL)_SDC) scripts/flat_timing.tcl scripts/checks.mk \
  $(if $(FLAT_BLOCK),$(FLAT_BLOCK_SPEF) $(fallback_port_SDC))

# Extract a final layout
# The checks take the open extractor's parasitics, which sign-off uses too,
# because the layout tool's own extraction differs from it (finding V15).
# The final netlist, written with the DEF, stands for it, since the DEF is a
# target of the flow.
$(CHECKS)/parasitics/%.spef: $(BUILD)/%/final.v flow/common/extract_routed.tcl flow/common/cut_resistance.tcl
	@mkdir -p $(dir $@)
	@echo "$*: open extraction of the final layout"
	@test -f $(BUILD)/$*/final.def
	@LEVEL_LEFS='$(LEFS) $($*_MACRO_LEFS)' LEVEL_DEF=$(BUILD)/$*/final.def LEVEL_SPEF=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(open_extraction) flow/common/extract_routed.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; echo "$*: the extraction failed, see $(basename $@).log"; exit 1; }
	@mv $@.new $@

# Time one mode at one corner
# $(call flat_session,MODE_CORNER,SUMMARY,NETLISTS,SDC)
# The summary is written beside its log and paths, and appears only once the
# session has ended. The registers of the port clock mux sit on the raw leg
# clocks, and the cfg divider is clocked from a tap near the root of the core
# tree, so neither counts as a sink of its tree.
define flat_session
	@mkdir -p $(dir $(2))
	@echo "$(FLAT_LEVEL): flat timing in $(subst _, at the ,$(1)) corner"
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
	  FLAT_LIBS='$(call flat_cell_libs,$(word 2,$(subst _, ,$(1)))) $(FLAT_MACRO_LIBS)' FLAT_MACROS='$(FLAT_MACROS)' \
	  FLAT_NETLISTS='$(3)' FLAT_TOP=$(FLAT_LEVEL) FLAT_SPEF=$(FLAT_SPEF) FLAT_SDC=$(4) \
	  FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_BLOCK_SDC=$(fallback_port_SDC) \
	  FLAT_CLOCKS=$(if $(filter func50 func25,$(word 1,$(subst _, ,$(1)))),1,0) FLAT_CLOCK_PINS='port_clk_a port_clk_b' \
	  FLAT_LEG_REGISTERS='u_clock_mux.*' FLAT_DIVIDER_REGISTERS='u_cfg_divider.divided*' \
	  FLAT_SUMMARY=$(2).new FLAT_PATHS=$(basename $(2))_paths.txt \
	  $(layout_script) scripts/flat_timing.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -3 $(basename $(2)).log; echo "$(FLAT_LEVEL): the session failed, see $(basename $(2)).log"; exit 1; }
	@mv $(2).new $(2)
	@grep -h "^Timing" $(2)
endef

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
CLOCK_REPORTS = $(foreach mode,func50 func25,$(foreach corner,$(CLOCK_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

$(sort $(FLAT_REPORTS) $(CLOCK_REPORTS)): $(FLAT_DIR)/%.txt: $(FLAT_INPUTS)
	$(call flat_session,$*,$@,$(FLAT_NETLISTS),$($(FLAT_LEVEL)_SDC))

# Clock targets of the specification
# Every register's insertion is at most 5% over its target at the slow
# corner, and skew holds at every corner.
CLOCK_TARGETS = --core-target $(CORE_INSERTION) --core-skew 100 $(if $(CFG_INSERTION),--cfg-target $(CFG_INSERTION)) \
  --port-target 420 --port-skew 80 --leg-match 40 --tolerance 5

.PHONY: flat-timing flat-timing-fails clock-check clock-check-fails
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/check_flat.py timing --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) -- $^ \
	  | tee $(FLAT_DIR)/timing_check.txt

clock-check: $(CLOCK_REPORTS)
	$(PYTHON) scripts/check_flat.py clocks --corners $(CLOCK_CORNERS) $(CLOCK_TARGETS) -- $^ \
	  | tee $(FLAT_DIR)/clock_check.txt

# Run a check that must fail, and pass only if it reports a miss
# $(call check_misses,NAME,COMMAND)
define check_misses
	@status=0; $(2) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(1): the check caught the fault"; \
	else echo "$(1): the check gave $$status on the fault, not 1"; exit 1; fi
endef

# The flat timing of func50 at the slow corner with 600 ps of setup
# uncertainty on the core clock must miss.
FAULT_DIR = $(CHECKS)/fails_$(FLAT_LEVEL)
flat-timing-fails: $(FLAT_INPUTS)
	@mkdir -p $(FAULT_DIR)/timing
	cp $($(FLAT_LEVEL)_SDC) $(FAULT_DIR)/timing/uncertain.sdc
	echo 'set_clock_uncertainty -setup 600.0 [get_clocks core_clk]' >> $(FAULT_DIR)/timing/uncertain.sdc
	$(call flat_session,func50_slow,$(FAULT_DIR)/timing/func50_slow.txt,$(FLAT_NETLISTS),$(FAULT_DIR)/timing/uncertain.sdc)
	$(call check_misses,flat-timing,$(PYTHON) scripts/check_flat.py timing --modes func50 --corners slow -- \
	  $(FAULT_DIR)/timing/func50_slow.txt)

# The clock check of func50 at the slow corner, with the three buffers
# behind the partition's core_clk pin made delay cells, must miss.
clock-check-fails: $(FLAT_INPUTS)
	@mkdir -p $(FAULT_DIR)/clocks
	$(PYTHON) scripts/check_flat.py slow-pin --pin core_clk --cell HB4xp67_ASAP7_75t_R \
	  $(BUILD)/fallback_port/final.v $(FAULT_DIR)/clocks/fallback_port.v
	$(call flat_session,func50_slow,$(FAULT_DIR)/clocks/func50_slow.txt,$(FAULT_DIR)/clocks/fallback_port.v \
	  $(filter-out $(BUILD)/fallback_port/final.v,$(FLAT_NETLISTS)),$($(FLAT_LEVEL)_SDC))
	$(call check_misses,clock-check,$(PYTHON) scripts/check_flat.py clocks --corners slow $(CLOCK_TARGETS) \
	  --legs func50:port_clk_a -- $(FAULT_DIR)/clocks/func50_slow.txt)

# Cell checks of each level
# CELL_STAGE names the DEF that is read, final unless set.
CELL_STAGE ?= final
fallback_port_CELL_CHECK = --netlist $(BUILD)/fallback_port/synth.v --utilization 54 --utilization-tolerance 2
fallback_switch_CELL_CHECK = --block fallback_port --block-count 8 --channel-max 10
fallback_port_CELL_FAULT = --slvt-for-test
fallback_switch_CELL_FAULT = --move-for-test u_port3

define cell_check_rules
.PHONY: $(1)-cell-check $(1)-cell-check-fails
$(1)_CELL_COMMAND = $$(PYTHON) scripts/check_cells.py --level $(1) --lef $$(LEFS) $$($(1)_MACRO_LEFS) --slvt-max 35

$(1)-cell-check:
	@mkdir -p $$(CHECKS)
	$$($(1)_CELL_COMMAND) $$($(1)_CELL_CHECK) $$(BUILD)/$(1)/$$(CELL_STAGE).def | tee $$(CHECKS)/$(1)_cells.txt

# The same check on a copy of the DEF with one fault must miss: every cell
# SLVT in the partition, u_port3 moved 5 um east at the top.
$(1)-cell-check-fails:
	@mkdir -p $$(CHECKS)/fails_cells
	$$($(1)_CELL_COMMAND) $$($(1)_CELL_FAULT) --write-bad $$(CHECKS)/fails_cells/$(1).def \
	  $$(BUILD)/$(1)/$$(CELL_STAGE).def
	$$(call check_misses,$(1)-cell-check,$$($(1)_CELL_COMMAND) $$($(1)_CELL_CHECK) $$(CHECKS)/fails_cells/$(1).def)
endef
$(foreach level,$(LEVELS),$(eval $(call cell_check_rules,$(level))))
