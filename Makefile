# Scamper-PD build
.DEFAULT_GOAL := all

BUILD := build

# Installed tools, where the machine keeps them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include tb/tb.mk
include tb/control.mk
include formal/mutants/mutants.mk
include model/model.mk
include ci.mk
include scripts/checks.mk
include scripts/measure.mk


.PHONY: all
all: place

# Whole sign-off from a clean checkout. Every step runs even when an earlier
# one failed, and the summary at the end fails unless all of them passed and
# both verdicts are PASS.
SIGNOFF_CORES ?= 4
# --record renews runs/signoff.csv from this run, after a change that moves its figures
SIGNOFF_ARGS ?=
SIGNOFF_STEP_DIR := $(BUILD)/signoff/steps

# The top is timed and signed off on views of the routed partition
SIGNOFF_VIEWS := PART_VIEW_DB=$(PART_DIR)/final.odb

# The top's GDS looks for the partition's GDS when make reads the makefiles,
# so the top gets a make of its own once the partition is done. Later steps
# are given the routed databases with -o, because otherwise a level that
# failed to route would be routed again by the next step.
SIGNOFF_KEEP_PART := -o $(PART_DIR)/final.odb -o $(PART_DIR)/final.gds
SIGNOFF_KEEP_TOP := -o $(TOP_DIR)/final.odb -o $(TOP_DIR)/final.gds

.PHONY: signoff signoff-flow-part signoff-flow-top signoff-run-$(PART) signoff-run-$(TOP) signoff-checks

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR)
	-$(MAKE) -k signoff-flow-part $(SIGNOFF_VIEWS)
	-$(MAKE) -k signoff-flow-top $(SIGNOFF_VIEWS) $(SIGNOFF_KEEP_PART)
	-$(MAKE) signoff-run-$(PART)
	-$(MAKE) signoff-run-$(TOP)
	-$(MAKE) -k signoff-checks $(SIGNOFF_VIEWS) $(SIGNOFF_KEEP_PART) $(SIGNOFF_KEEP_TOP)
	@failed=0; \
	for step in flow-part flow-top run-$(PART) run-$(TOP) checks; do \
	    if [ -f $(SIGNOFF_STEP_DIR)/$$step ]; then result=pass; else result=FAIL; failed=1; fi; \
	    printf 'signoff: %-22s %s\n' $$step $$result; \
	done; \
	for level in $(PART) $(TOP); do \
	    verdict=$$(jq -r .verdict $(BUILD)/signoff/$$level/report.json 2>/dev/null) || verdict="no report"; \
	    printf 'signoff: %-22s %s\n' "$$level verdict" "$$verdict"; \
	done; \
	exit $$failed

signoff-flow-part: route-part part-views
	@mkdir -p $(SIGNOFF_STEP_DIR) && touch $(SIGNOFF_STEP_DIR)/flow-part

signoff-flow-top: route-top
	@mkdir -p $(SIGNOFF_STEP_DIR) && touch $(SIGNOFF_STEP_DIR)/flow-top

# OPEN exits 0, but is not signed off
signoff-run-$(PART) signoff-run-$(TOP): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*
	@jq -e '.verdict == "PASS"' $(BUILD)/signoff/$*/report.json > /dev/null
	@mkdir -p $(SIGNOFF_STEP_DIR) && touch $(SIGNOFF_STEP_DIR)/run-$*

signoff-checks: checks
	@mkdir -p $(SIGNOFF_STEP_DIR) && touch $(SIGNOFF_STEP_DIR)/checks
