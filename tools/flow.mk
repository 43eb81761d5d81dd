# Tool layer of the build

NUM_CORES ?= 4

# Synthesis
# The script reads its level from SYNTH_* variables in the environment.
SYNTHESIS_SCRIPT := tools/synthesis.tcl
SYNTHESIS_VTS := LVT RVT SLVT
SYNTHESIS_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTHESIS_CELL_LIBS = $(foreach vt,$(SYNTHESIS_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(SYNTHESIS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTHESIS_DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* FAx1_ASAP7_75t_*

# $(call synthesize,LEVEL,NETLIST,STAGES,REPORTS)
synthesize = SYNTH_TOP='$($(1)_TOP)' \
  SYNTH_RTL='$($(1)_RTL)' \
  SYNTH_SDC='$($(1)_SDC)' \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_IDLE_CLOCKS='$($(1)_IDLE_CLOCKS)' \
  SYNTH_LIBS='$(SYNTHESIS_CELL_LIBS) $($(1)_MACRO_LIBS)' \
  SYNTH_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $($(1)_MACRO_LEFS)' \
  SYNTH_WIRE_RC='$(PLATFORM_DIR)/setRC.tcl' \
  SYNTH_DONT_USE='$(SYNTHESIS_DONT_USE)' \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_L H' \
  SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_L L' \
  SYNTH_NETLIST='$(2)' \
  SYNTH_STAGES='$(3)' \
  SYNTH_REPORTS='$(4)' \
  NUM_CORES=$(NUM_CORES) \
  gatesyn --run-record $(4)/synth_run.json $(SYNTHESIS_SCRIPT)

# Layout
# The stock flow runs with the layout tool in place of OpenROAD. Its
# databases are read back only by the same tool, so pictures and sign-off
# take DEF. The stock flow's stages share files and run one at a time (-j1),
# so that a parallel make of the project runs each level's flow in order.
LAYOUT_EXE := $(shell command -v laypnr)
layout_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES)
layout_script = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

# Simulation
simulate = poppy sim

# Equivalence
# $(call equivalence_reference,LEVEL,REFERENCE)
equivalence_reference = gatesyn ref --top $($(1)_TOP) \
  $(foreach library,$(SYNTHESIS_CELL_LIBS) $($(1)_MACRO_LIBS),--lib $(library)) \
  -o $(2) --findings $(2).findings $($(1)_RTL)
equivalence_check = eqcheck --config

# $(call equivalence_job,LEVEL,REFERENCE,NETLIST,STAGES,CLOCKS)
define equivalence_job
input_paths:
  - ['$(2)', '$(2).boxes']
  - ['$(3)', '$(2).boxes']
verilog_design1_top: '$($(1)_TOP)'
verilog_design2_top: '$($(1)_TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTHESIS_CELL_LIBS) $($(1)_MACRO_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(strip $(5)))]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$(4)']
budget_wall_s: 1800
threads: $(NUM_CORES)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Versions
tool_versions:
	@gatesyn --version
	@$(LAYOUT_EXE) --version
	@poppy --version
	@eqcheck --version
