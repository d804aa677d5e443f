# Landing checks, run by .ci/run
CI_DIR := $(BUILD)/ci
CI_CORES ?= 4
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function-top ci-function-part ci-flow check-floorplan check-floorplan-fault early-part early-top

ci: ci-function-top ci-function-part ci-flow

ci-function-top:
	signoff run signoff/scamper_top.toml --only $(FUNCTION_CHECKS) -j $(CI_CORES) --out $(CI_DIR)/function-top

ci-function-part:
	signoff run signoff/reorder_part.toml --only $(FUNCTION_CHECKS) -j $(CI_CORES) --out $(CI_DIR)/function-part

ci-flow: check-floorplan check-floorplan-fault pin-edges-fault control-crossing control-crossing-fault early-part early-top

# Floorplan and scan targets of the placed partition
check-floorplan: $(PART_DIR)/place.odb
	CHECK_ODB=$(PART_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same check must fail on a partition with one macro turned
check-floorplan-fault: $(PART_DIR)/place.odb
	CHECK_ODB=$(PART_DIR)/place.odb $(OPENROAD) tests/faults/rotate_macro.tcl > /dev/null
	if CHECK_ODB=$(BUILD)/faults/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/faults/rotated_macro.txt; then \
	    echo "check_floorplan passed a turned macro"; exit 1; fi
	grep -q "orient/.* FAIL" $(BUILD)/faults/rotated_macro.txt

early-part: $(PART_DIR)/place.odb
	signoff run signoff/reorder_part.toml --early $(PART_DIR)/place.odb -j $(CI_CORES)

early-top: $(TOP_DIR)/synth.v $(PART_LIBS) $(PART_LEF)
	signoff run signoff/scamper_top.toml --early $(TOP_DIR)/synth.v -j $(CI_CORES)
