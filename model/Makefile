# Murphi models of the port protocol and the queue manager pipeline

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= /tmp/fallback_model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --symmetry-reduction off
CFLAGS := -O2 -mcx16

# Fault variants: target name, model, value of FAULT
PORT_FAULTS := full-group:1 double-accept:2 reset-offer:3 core-reset:4 no-reservation:5 settle-on-ready:6
PIPELINE_FAULTS := prefetch:1 bypass:2 group:3 link-forward:4
FAULT_NAMES := $(foreach fault,$(PORT_FAULTS) $(PIPELINE_FAULTS),$(firstword $(subst :, ,$(fault))))

.PHONY: all port_top queue_pipeline faults clean $(addprefix fault-,$(FAULT_NAMES))

all: port_top queue_pipeline

# First line of the error that a verifier log reports: log
error_line = { sed -n '/following is the error trace/{n;n;p}' $(1); grep -h 'liveness property' $(1); } | head -n 1 | sed 's/^[[:space:]]*//'

# Generate, compile and run one verifier: source, name
define check
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(BUILD_DIR)
	@echo "$(2): generating the verifier"
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD_DIR)/$(2).c $(1)
	@echo "$(2): compiling"
	@$(CC) $(CFLAGS) -o $(BUILD_DIR)/$(2) $(BUILD_DIR)/$(2).c -lpthread
	@echo "$(2): checking, log in $(BUILD_DIR)/$(2).log"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$(2) > $(BUILD_DIR)/$(2).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'cover .* (hit|not hit)' $(BUILD_DIR)/$(2).log | sed 's/^[[:space:]]*/$(2):   /'; \
	if [ $$status -eq 124 ]; then \
	  echo "$(2): FAILED, ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "$(2): FAILED after $$((end - start)) s, $$($(call error_line,$(BUILD_DIR)/$(2).log))"; \
	  grep -E '^(Startstate|Rule) ' $(BUILD_DIR)/$(2).log | sed 's/ fired\.$$//; s/^/$(2):     /'; \
	  exit 1; \
	else \
	  echo "$(2): passed, $$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(BUILD_DIR)/$(2).log | sed 's/^[[:space:]]*//; s/\.$$//'), $$((end - start)) s wall"; \
	fi
endef

# Write a copy of a model with its FAULT constant set: source, copy, value.
# Covers are removed so that only a model error fails the copy. Every fault
# needs one reset at most, and one keeps the liveness pass short.
define select_fault
	@mkdir -p $(BUILD_DIR)
	@sed 's/^  FAULT: 0;/  FAULT: $(3);/; s/^  RESETS: [0-9]*;/  RESETS: 1;/; /^[[:space:]]*cover "/d' $(1) > $(2)
	@grep -q '^  FAULT: $(3);' $(2) || { echo "could not set FAULT in $(1)"; exit 1; }
endef

port_top:
	$(call check,$(MODEL_DIR)port_top.m,port_top)

queue_pipeline:
	$(call check,$(MODEL_DIR)queue_pipeline.m,queue_pipeline)

# Each fault target must fail. One thread gives the shortest trace, the same
# in every run.
define fault_rule
fault-$(1): THREADS := 1
fault-$(1):
	$$(call select_fault,$(MODEL_DIR)$(2).m,$(BUILD_DIR)/$(2)_fault_$(1).m,$(3))
	$$(call check,$(BUILD_DIR)/$(2)_fault_$(1).m,$(2)_fault_$(1))
endef

$(foreach fault,$(PORT_FAULTS),$(eval $(call fault_rule,$(word 1,$(subst :, ,$(fault))),port_top,$(word 2,$(subst :, ,$(fault))))))
$(foreach fault,$(PIPELINE_FAULTS),$(eval $(call fault_rule,$(word 1,$(subst :, ,$(fault))),queue_pipeline,$(word 2,$(subst :, ,$(fault))))))

# Passes when every fault variant is caught by a model error
faults:
	@mkdir -p $(BUILD_DIR)
	@status=0; \
	for fault in $(FAULT_NAMES); do \
	  echo "fault-$$fault: running"; \
	  rm -f $(BUILD_DIR)/*_fault_$$fault.log; \
	  if $(MAKE) --no-print-directory fault-$$fault > $(BUILD_DIR)/fault-$$fault.out 2>&1; then \
	    echo "fault-$$fault: NOT CAUGHT"; status=1; \
	  elif grep -q 'error(s) found' $(BUILD_DIR)/*_fault_$$fault.log; then \
	    echo "fault-$$fault: caught, $$($(call error_line,$(BUILD_DIR)/*_fault_$$fault.log))"; \
	  else \
	    echo "fault-$$fault: failed without a model error, see $(BUILD_DIR)/fault-$$fault.out"; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
