# Fallback switch build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
BUILD ?= build
PYTHON ?= python3
empty :=
space := $(empty) $(empty)
comma := ,

include tools/flow.mk
include tools/simulation.mk

# Levels
LEVELS :=
include $(sort $(wildcard flow/*/level.mk))

.PHONY: all synth floorplan global_place place cts route eco final check signoff model FORCE
.DEFAULT_GOAL := all
all: place

# Stage inputs by content
# A stage's stamp holds the hash of its input files and settings. It is
# rewritten only when the hash changes, so a stage reruns when its inputs
# change, not when their dates do.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(subst ','\'',$(subst NUM_CORES=$(NUM_CORES),,$(2)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Level rules
# $(1) is the level, a folder under flow/.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $$($(1)_DIR)/flow/results
$(1)_FLOW_FILES = flow/$(1)/config.mk $$(sort $$(filter-out flow/$(1)/eco_edits.tcl flow/$(1)/eco_last_edits.tcl,$$(wildcard flow/$(1)/*.tcl flow/common/*.tcl))) \
  $$($(1)_SDC) $$($(1)_VIEWS) $$(wildcard tools/hooks/$(1)_*.tcl)
$(1)_FLOW = $$(layout_flow) DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$$(abspath $$($(1)_DIR)/flow) \
  RESULTS_DIR=$$(abspath $$($(1)_RESULTS)) \
  LOG_DIR=$$(abspath $$($(1)_DIR)/flow/logs) \
  REPORTS_DIR=$$(abspath $$($(1)_DIR)/flow/reports) \
  OBJECTS_DIR=$$(abspath $$($(1)_DIR)/flow/objects) \
  LEVEL_SDC=$$(abspath $$($(1)_SDC))

.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final \
  $(1)-images $(1)-final-image $(1)-timing $(1)-check $(1)-check-fails $(1)-equivalence $(1)-early $(1)-signoff
$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_DIR)/floorplan.def
$(1)-global_place: $$($(1)_DIR)/global_place.def
$(1)-place: $$($(1)_DIR)/placed.def
$(1)-cts: $$($(1)_DIR)/cts.def
$(1)-route: $$($(1)_DIR)/routed.def
$(1)-eco: $$($(1)_DIR)/eco.def
$(1)-final: $$($(1)_DIR)/final.gds

# Synthesis
$$($(1)_DIR)/synth.inputs: FORCE
	$$(call hash_inputs,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_VIEWS) $$(SYNTHESIS_SCRIPT) tools/flow.mk,$$($(1)_TOP) $$($(1)_MACROS))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs
	@echo "$(1): synthesis"
	@rm -rf $$($(1)_DIR)/synth_stages
	@mkdir -p $$($(1)_DIR)/synth_reports $$($(1)_DIR)/synth_stages
	$$(call synthesize,$(1),$$@.new,$$($(1)_DIR)/synth_stages,$$($(1)_DIR)/synth_reports) \
	  > $$($(1)_DIR)/synth.log 2>&1
	@mv $$@.new $$@
	@grep -h "FLOW-040" $$($(1)_DIR)/synth.log || true

# Floorplan: netlist into the flow, then floorplan, macros, taps and grid
$$($(1)_DIR)/floorplan.inputs: FORCE | $$($(1)_DIR)/synth.v
	$$(call hash_inputs,$$($(1)_DIR)/synth.v $$($(1)_FLOW_FILES),$$($(1)_FLOW))

$$($(1)_DIR)/floorplan.def: $$($(1)_DIR)/floorplan.inputs
	@echo "$(1): floorplan"
	@mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_DIR)/floorplan.odb
	$$(call write_def,$$($(1)_DIR)/floorplan.odb,$$@)

# Global placement, scan stitching on its result
$$($(1)_DIR)/global_place.inputs: FORCE | $$($(1)_DIR)/floorplan.def
	$$(call hash_inputs,$$($(1)_DIR)/floorplan.def $$($(1)_FLOW_FILES),$$($(1)_FLOW))

$$($(1)_DIR)/global_place.def: $$($(1)_DIR)/global_place.inputs
	@echo "$(1): global placement"
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_DIR)/global_place.odb
	$$(call write_def,$$($(1)_DIR)/global_place.odb,$$@)

# Repair and detailed placement
$$($(1)_DIR)/placed.inputs: FORCE | $$($(1)_DIR)/global_place.def
	$$(call hash_inputs,$$($(1)_DIR)/global_place.def $$($(1)_FLOW_FILES),$$($(1)_FLOW))

$$($(1)_DIR)/placed.def: $$($(1)_DIR)/placed.inputs
	@echo "$(1): detailed placement"
	$$($(1)_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $$($(1)_RESULTS)/3_place.odb $$($(1)_DIR)/placed.odb
	cp $$($(1)_RESULTS)/3_place.sdc $$($(1)_DIR)/placed.sdc
	$$(call write_def,$$($(1)_DIR)/placed.odb,$$@)

# Clock trees, then repair against the propagated clocks
$$($(1)_DIR)/cts.inputs: FORCE | $$($(1)_DIR)/placed.def
	$$(call hash_inputs,$$($(1)_DIR)/placed.def $$($(1)_FLOW_FILES),$$($(1)_FLOW))

$$($(1)_DIR)/cts.def: $$($(1)_DIR)/cts.inputs
	@echo "$(1): clock tree"
	$$($(1)_FLOW) do-4_1_cts do-4_cts
	cp $$($(1)_RESULTS)/4_cts.odb $$($(1)_DIR)/cts.odb
	cp $$($(1)_RESULTS)/4_cts.sdc $$($(1)_DIR)/cts.sdc
	$$(call write_def,$$($(1)_DIR)/cts.odb,$$@)
	$$(call report_stage,$(1),cts)
	$$(call report_clocks,$(1),cts)

# Global routing with repair, then detailed routing and filler cells
# LEVEL_ROUTE_SETTINGS holds flow variables of this stage alone.
$$($(1)_DIR)/routed.inputs: FORCE | $$($(1)_DIR)/cts.def
	$$(call hash_inputs,$$($(1)_DIR)/cts.def $$($(1)_FLOW_FILES),$$($(1)_FLOW)$$(if $$($(1)_ROUTE_SETTINGS), $$($(1)_ROUTE_SETTINGS)))

$$($(1)_DIR)/routed.def: $$($(1)_DIR)/routed.inputs
	@echo "$(1): routing"
	$$($(1)_FLOW) $$($(1)_ROUTE_SETTINGS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(1)_RESULTS)/5_route.odb $$($(1)_DIR)/routed.odb
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_DIR)/routed.sdc
	$$(call write_def,$$($(1)_DIR)/routed.odb,$$@)
	$$(call report_stage,$(1),routed)

# ECO rounds on the routed database
# A round for each mode of LEVEL_ECO_MODES repairs what misses on extracted
# wires, hold alone in the modes of LEVEL_ECO_HOLD_MODES, and the first round
# applies the hand edits in flow/LEVEL/eco_edits.tcl if there are any, the
# last round those in flow/LEVEL/eco_last_edits.tcl. A round
# with nothing to do passes the database on unchanged.
# LEVEL_ECO_PARASITICS may name a folder of sign-off parasitics, one SPEF a
# corner, to repair against. With LEVEL_ECO_OPEN_EXTRACTION set, each round
# repairs against the open extractor's parasitics of its input, which sign-off
# uses too; ASAP7 has one set of rules, so both corners take the same SPEF. LEVEL_ECO_SETTINGS holds flow variables of every
# round, and LEVEL_ECO_HOLD_SETTINGS those of the hold-only rounds, which
# override the former. A mode may come more than once; each round's database
# and log carry its number.
$(1)_ECO_FILES = $$($(1)_DIR)/routed.def $$($(1)_FLOW_FILES) $$(wildcard flow/$(1)/eco_edits.tcl flow/$(1)/eco_last_edits.tcl) \
  $$(if $$($(1)_ECO_PARASITICS),$$(wildcard $$($(1)_ECO_PARASITICS)/*.spef))

$$($(1)_DIR)/eco.inputs: FORCE | $$($(1)_DIR)/routed.def
	$$(call hash_inputs,$$($(1)_ECO_FILES),$$($(1)_FLOW) $$($(1)_ECO_MODES) $$($(1)_ECO_HOLD_MODES) $$($(1)_ECO_PARASITICS)$$(if $$($(1)_ECO_OPEN_EXTRACTION), open extraction)$$(if $$($(1)_ECO_SETTINGS)$$($(1)_ECO_HOLD_SETTINGS), $$($(1)_ECO_SETTINGS) / $$($(1)_ECO_HOLD_SETTINGS)))

$$($(1)_DIR)/eco.def: $$($(1)_DIR)/eco.inputs
	@echo "$(1): ECO"
	$$(call eco_rounds,$(1))
	$$(call write_def,$$($(1)_DIR)/eco.odb,$$@)

# Final database, DEF and GDS
# The database of the ECO goes back into the flow as its routed result. The
# flow's final report extracts the wires and writes the DEF, and KLayout
# merges the cells' layouts into the GDS.
# LEVEL_FINAL_SETTINGS holds flow variables of this stage alone.
$$($(1)_DIR)/final.inputs: FORCE | $$($(1)_DIR)/eco.def
	$$(call hash_inputs,$$($(1)_DIR)/eco.def $$($(1)_FLOW_FILES),$$($(1)_FLOW)$$(if $$($(1)_FINAL_SETTINGS), $$($(1)_FINAL_SETTINGS)))

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.gds &: $$($(1)_DIR)/final.inputs
	@echo "$(1): final database, DEF and GDS"
	cp $$($(1)_DIR)/eco.odb $$($(1)_RESULTS)/5_route.odb
	cp $$($(1)_DIR)/eco.sdc $$($(1)_RESULTS)/5_route.sdc
	$$($(1)_FLOW) $$($(1)_FINAL_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for file in odb sdc def v spef gds; do \
	  cp $$($(1)_RESULTS)/6_final.$$$$file $$($(1)_DIR)/final.$$$$file || exit 1; \
	done
	$$(call report_stage,$(1),final)
	$$(call report_clocks,$(1),final)

# Picture of the final layout
$(1)-final-image: $$($(1)_DIR)/final.def
	@mkdir -p $$($(1)_DIR)/images
	LEVEL_LEFS='$$(LEFS) $$($(1)_MACRO_LEFS)' LEVEL_DEF=$$< LEVEL_IMAGE_WIDTH=1200 \
	  LEVEL_IMAGE=$$($(1)_DIR)/images/final.png $$(PICTURES) flow/common/save_images.tcl

# Worst paths of the placed design at the slow corner
$(1)-timing: $$($(1)_DIR)/placed.def
	@mkdir -p $$($(1)_DIR)/reports
	$$(if $$(SIGNOFF_MODE),SIGNOFF_MODE=$$(SIGNOFF_MODE)) LEVEL_DB=$$($(1)_DIR)/placed.odb LEVEL_SDC=$$($(1)_SDC) \
	  LEVEL_LIBS='$$(SYNTHESIS_CELL_LIBS) $$($(1)_MACRO_LIBS)' PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(layout_script) flow/common/report_timing.tcl > $$($(1)_DIR)/reports/placed_timing$$(if $$(SIGNOFF_MODE),_$$(SIGNOFF_MODE)).txt

# Pictures
$(1)-images: $$($(1)_DIR)/placed.def
	@mkdir -p $$($(1)_DIR)/images
	for stage in floorplan global_place placed; do \
	  LEVEL_LEFS='$$(LEFS) $$($(1)_MACRO_LEFS)' LEVEL_DEF=$$($(1)_DIR)/$$$$stage.def \
	    LEVEL_IMAGE=$$($(1)_DIR)/images/$$$$stage.png $$(PICTURES) flow/common/save_images.tcl || exit 1; \
	done

# Floorplan and scan targets
$(1)-check: $$($(1)_DIR)/placed.def
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --config flow/$(1)/config.mk $$<

# The same check on a copy with one pin moved to the wrong edge must fail.
$(1)-check-fails: $$($(1)_DIR)/placed.def
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --move-pin-for-test $$($(1)_DIR)/moved_pin.def $$<
	@if $$(PYTHON) scripts/check_floorplan.py --level $(1) --config flow/$(1)/config.mk $$($(1)_DIR)/moved_pin.def; then \
	  echo "$(1): the check passed a moved pin"; exit 1; \
	else echo "$(1): the check caught the moved pin"; fi

# Equivalence of the synthesized netlist with the RTL
$(1)-equivalence: $$($(1)_DIR)/synth.v
	@rm -rf $$($(1)_DIR)/equivalence
	@mkdir -p $$($(1)_DIR)/equivalence/reference $$($(1)_DIR)/equivalence/netlist
	cp $$($(1)_DIR)/synth.v $$($(1)_DIR)/equivalence/netlist/synth.v
	cp -r $$($(1)_DIR)/synth_stages $$($(1)_DIR)/equivalence/stages
	$$(call equivalence_reference,$(1),$$($(1)_DIR)/equivalence/reference/reference.v) > $$($(1)_DIR)/equivalence/reference.log 2>&1
	$$(file > $$($(1)_DIR)/equivalence_job.yaml,$$(call equivalence_job,$(1),reference/reference.v,netlist/synth.v,stages,$$($(1)_CLOCKS)))
	mv $$($(1)_DIR)/equivalence_job.yaml $$($(1)_DIR)/equivalence/job.yaml
	cd $$$$(realpath $$($(1)_DIR)/equivalence) && $$(equivalence_check) job.yaml

# Constraints and taps before routing
$(1)-early: $$($(1)_DIR)/placed.def
	signoff run $$($(1)_SIGNOFF) --early $$< --out $(BUILD)/signoff-early-$(1)

$(1)-signoff: $$($(1)_DIR)/final.gds
	signoff run $$($(1)_SIGNOFF) $$(SIGNOFF_ARGS)
endef

# Write a DEF of a layout database
write_def = LEVEL_DB=$(1) LEVEL_DEF=$(2) $(layout_script) flow/common/write_def.tcl

# Cell libraries of one corner, as their file names give it (SS, TT or FF)
# The fast corner has two files of the RVT simple cells, and the flow reads
# the first.
corner_cell_libs = $(foreach vt,$(SYNTHESIS_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(SYNTHESIS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
stage_libs = LEVEL_LIBS_SLOW='$(call corner_cell_libs,SS) $($(1)_MACRO_LIBS)' \
  LEVEL_LIBS_TYPICAL='$(call corner_cell_libs,TT) $($(1)_MACRO_LIBS)' \
  LEVEL_LIBS_FAST='$(call corner_cell_libs,FF) $($(1)_MACRO_LIBS)'

# ECO rounds, one for each mode, each on the database of the round before
# $(call eco_rounds,LEVEL)
define eco_rounds
	@input=$(abspath $($(1)_DIR)/routed); edits=ECO_EDITS=$(abspath flow/$(1)/eco_edits.tcl); round=0; \
	for mode in $(or $($(1)_ECO_MODES),layout); do \
	  round=$$((round + 1)); settings="$($(1)_ECO_SETTINGS)"; \
	  if [ $$round -eq $(words $(or $($(1)_ECO_MODES),layout)) ] && [ -f flow/$(1)/eco_last_edits.tcl ]; then \
	    edits=ECO_EDITS=$(abspath flow/$(1)/eco_last_edits.tcl); fi; \
	  case " $($(1)_ECO_HOLD_MODES) " in *" $$mode "*) settings="$$settings $($(1)_ECO_HOLD_SETTINGS)";; esac; \
	  parasitics=$(if $($(1)_ECO_PARASITICS),ECO_PARASITICS=$(abspath $($(1)_ECO_PARASITICS))); \
	  if [ -n "$($(1)_ECO_OPEN_EXTRACTION)" ]; then \
	    folder=$(abspath $($(1)_DIR))/eco_$${round}_parasitics; mkdir -p $$folder; \
	    echo "Round $$round: open extraction of $$(basename $$input)"; \
	    LEVEL_DB=$$input.odb LEVEL_DEF=$$folder/layout.def $(layout_script) flow/common/write_def.tcl \
	      > $$folder/write_def.log 2>&1 || exit 1; \
	    LEVEL_LEFS='$(LEFS) $($(1)_MACRO_LEFS)' LEVEL_DEF=$$folder/layout.def LEVEL_SPEF=$$folder/slow.spef \
	      PLATFORM_DIR=$(PLATFORM_DIR) $(open_extraction) flow/common/extract_routed.tcl \
	      > $$folder/extract.log 2>&1 || exit 1; \
	    cp $$folder/slow.spef $$folder/fast.spef; rm $$folder/layout.def; \
	    parasitics=ECO_PARASITICS=$$folder; \
	  fi; \
	  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$${round}_$$mode \
	    SIGNOFF_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=$(abspath $($(1)_DIR))/eco_$${round}_$$mode $$edits \
	    ECO_HOLD_MODES='$($(1)_ECO_HOLD_MODES)' $$settings $$parasitics > /dev/null || exit 1; \
	  grep -h "^Routed\|^Nothing to repair\|^After the ECO" $($(1)_DIR)/flow/logs/5_4_eco_$${round}_$$mode.log; \
	  input=$(abspath $($(1)_DIR))/eco_$${round}_$$mode; edits=; \
	done; \
	cp $$input.odb $($(1)_DIR)/eco.odb
	cp $($(1)_DIR)/routed.sdc $($(1)_DIR)/eco.sdc
endef

# Timing and clock reports of a stage, one for each mode
# $(call report_stage,LEVEL,STAGE) and $(call report_clocks,LEVEL,STAGE)
define report_stage
	@mkdir -p $($(1)_DIR)/reports
	@for mode in $(or $($(1)_MODES),layout); do \
	  SIGNOFF_MODE=$$mode LEVEL_STAGE=$(2) LEVEL_DB=$($(1)_DIR)/$(2).odb LEVEL_SDC=$($(1)_SDC) \
	    LEVEL_SPEF=$($(1)_DIR)/reports/$(2).spef LEVEL_CORNERS='slow fast' $(call stage_libs,$(1)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(layout_script) flow/common/report_timing.tcl \
	    > $($(1)_DIR)/reports/$(2)_timing_$$mode.txt || exit 1; \
	  grep -h "^Corner .*setup WNS" $($(1)_DIR)/reports/$(2)_timing_$$mode.txt | sed "s/^/$(2) $$mode: /"; \
	done
endef

define report_clocks
	@mkdir -p $($(1)_DIR)/reports
	@for mode in $(or $($(1)_CLOCK_MODES),layout); do \
	  SIGNOFF_MODE=$$mode LEVEL_STAGE=$(2) LEVEL_DB=$($(1)_DIR)/$(2).odb LEVEL_SDC=$($(1)_SDC) \
	    LEVEL_SPEF=$($(1)_DIR)/reports/$(2).spef LEVEL_CORNERS='slow typical fast' $(call stage_libs,$(1)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(layout_script) flow/common/report_clocks.tcl \
	    > $($(1)_DIR)/reports/$(2)_clocks_$$mode.txt || exit 1; \
	  sed -n '/^Clock trees/,/^Clock pin slew/p' $($(1)_DIR)/reports/$(2)_clocks_$$mode.txt; \
	done
endef

# Pictures come from the open viewer, which reads DEF.
PICTURES = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Open extraction, from DEF
open_extraction = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Stages of every level
synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
global_place: $(addsuffix -global_place,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
cts: $(addsuffix -cts,$(LEVELS))
route: $(addsuffix -route,$(LEVELS))
eco: $(addsuffix -eco,$(LEVELS))
final: $(addsuffix -final,$(LEVELS))
check: $(addsuffix -check,$(LEVELS))
# Sign-off of every level, the partition first, then the project's own
# checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(foreach level,$(LEVELS),$(if $(wildcard $($(level)_SIGNOFF)),$(level)-signoff))
	$(MAKE) own-checks

model:
	$(MAKE) -C model

FORCE:

# Show a variable, as make print-NAME
print-%:
	@echo '$($*)'

# Design checks of the placed database
# Constraints that match nothing, unconstrained endpoints, macros outside
# the core or overlapping, and supply pins off the grid fail the stage. The
# same check on the SDC with one unmatched constraint added must fail.
define design_check_rules
.PHONY: $(1)-check-design $(1)-check-design-fails
$(1)-check-design: $$(BUILD)/$(1)/placed.def
	LEVEL_LIBS='$$(SYNTHESIS_CELL_LIBS) $$($(1)_MACRO_LIBS)' LEVEL_DB=$$(BUILD)/$(1)/placed.odb \
	  LEVEL_SDC=$$($(1)_SDC) PLATFORM_DIR=$$(PLATFORM_DIR) $$(layout_script) flow/common/check_design.tcl

$(1)-check-design-fails: $$(BUILD)/$(1)/placed.def
	cat $$($(1)_SDC) tests/cases/unmatched_constraint.sdc > $$(BUILD)/$(1)/unmatched.sdc
	@if LEVEL_LIBS='$$(SYNTHESIS_CELL_LIBS) $$($(1)_MACRO_LIBS)' LEVEL_DB=$$(BUILD)/$(1)/placed.odb \
	  LEVEL_SDC=$$(BUILD)/$(1)/unmatched.sdc PLATFORM_DIR=$$(PLATFORM_DIR) $$(layout_script) flow/common/check_design.tcl; then \
	  echo "$(1): the design check passed an unmatched constraint"; exit 1; \
	else echo "$(1): the design check caught the unmatched constraint"; fi
endef
$(foreach level,$(LEVELS),$(eval $(call design_check_rules,$(level))))

# Simulation checks of the clock mux, the reset and the scan chains
include tests/checks.mk

# Continuous integration
# Function and coverage at both levels, the clock mux and reset
# simulations, the partition's flow through global placement with its
# checks, equivalence of that netlist, and the early sign-off of every
# level. The top's early run reads the partition's abstract, which is
# written from the global placement here.
.PHONY: ci
ci:
	$(PYTHON) model/reference.py --self-test
	signoff run signoff/fallback_port.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fallback_port-function
	signoff run signoff/fallback_switch.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/fallback_switch-function
	$(MAKE) mux-pulse mux-pulse-fails reset-check reset-check-fails bench-wrap
	$(MAKE) fallback_port-global_place
	$(MAKE) fallback_port-equivalence
	signoff run signoff/fallback_port.toml --early $(BUILD)/fallback_port/global_place.def --out $(BUILD)/ci/fallback_port-early
	$(MAKE) fallback_port-abstract fallback_port_ABSTRACT_SOURCE=global_place
	$(MAKE) fallback_switch-synth fallback_port_ABSTRACT_SOURCE=global_place
	signoff run signoff/fallback_switch.toml --early $(BUILD)/fallback_switch/synth.v --out $(BUILD)/ci/fallback_switch-early
	$(MAKE) fallback_port-check-design fallback_port-check-design-fails fallback_port-check-fails
	$(PYTHON) scripts/check_floorplan.py --level fallback_port --config flow/fallback_port/config.mk $(BUILD)/fallback_port/placed.def

# Layout checks of the final levels: flat timing, clock trees and cells
include scripts/checks.mk

# The project's own checks, each with its run on a faulty input
# Each check stops with an error on a miss, so make runs on past a miss and
# fails at the end.
OWN_CHECKS := mux-pulse reset-check fallback_port-scan-shift fallback_switch-scan-shift \
  flat-timing clock-check fallback_port-cell-check fallback_switch-cell-check
.PHONY: own-checks
own-checks:
	$(MAKE) -k $(foreach check,$(OWN_CHECKS),$(check) $(check)-fails)
