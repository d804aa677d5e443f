# Control block alone: BIST status across the clock crossing

CONTROL_BUILD := $(BUILD)/control
CONTROL_RTL := rtl/scamper_pkg.sv rtl/scamper_control.sv
CONTROL_BENCH := tb/control_sync_2ff.sv tb/control_crossing_tb.sv
CONTROL_FAULT := tests/cases/control_split_status.patch
CONTROL_TRIALS ?= 3000

# The bench's sync_2ff replaces the RTL's, so rtl/sync_2ff.sv is left out
define control_build
	@mkdir -p $(dir $(2))
	verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --MAKEFLAGS OPT_FAST=-O1 --top-module control_crossing_tb \
	  -Mdir $(dir $(2)) -o control_crossing_tb $(1) > $(dir $(2))verilator.log 2>&1 \
	  || (tail -n 40 $(dir $(2))verilator.log; exit 1)
endef

$(CONTROL_BUILD)/obj/control_crossing_tb: $(CONTROL_RTL) $(CONTROL_BENCH)
	$(call control_build,$(CONTROL_BENCH) $(CONTROL_RTL),$@)

$(CONTROL_BUILD)/fault/scamper_control.sv: rtl/scamper_control.sv $(CONTROL_FAULT)
	@mkdir -p $(dir $@)
	patch -s -o $@ rtl/scamper_control.sv < $(CONTROL_FAULT)

$(CONTROL_BUILD)/fault/obj/control_crossing_tb: $(CONTROL_BENCH) $(CONTROL_BUILD)/fault/scamper_control.sv
	$(call control_build,$(CONTROL_BENCH) rtl/scamper_pkg.sv $(CONTROL_BUILD)/fault/scamper_control.sv,$@)

.PHONY: control-crossing control-crossing-fault

control-crossing: $(CONTROL_BUILD)/obj/control_crossing_tb
	$< +trials=$(CONTROL_TRIALS) > $(CONTROL_BUILD)/crossing.log 2>&1 < /dev/null; \
	  status=$$?; grep '^control-crossing: FAIL' $(CONTROL_BUILD)/crossing.log | head -n 10; \
	  grep -E '^control-crossing: [0-9]+ x|^CONTROL CROSSING' $(CONTROL_BUILD)/crossing.log; \
	  [ $$status -eq 0 ] && grep -v '^- ' $(CONTROL_BUILD)/crossing.log | tail -n 1 | grep -q '^CONTROL CROSSING PASS' \
	  && ! grep -qE 'FAIL|%Error|%Fatal' $(CONTROL_BUILD)/crossing.log

# Separate synchronizers for running, done and fail must be caught
control-crossing-fault: $(CONTROL_BUILD)/fault/obj/control_crossing_tb
	$< +trials=$(CONTROL_TRIALS) > $(CONTROL_BUILD)/fault/crossing.log 2>&1 < /dev/null; \
	  grep '^control-crossing: FAIL' $(CONTROL_BUILD)/fault/crossing.log | head -n 10; \
	  grep -E '^control-crossing: [0-9]+ x|^CONTROL CROSSING' $(CONTROL_BUILD)/fault/crossing.log; \
	  grep -q '^CONTROL CROSSING FAIL' $(CONTROL_BUILD)/fault/crossing.log \
	  && grep -q 'BIST_DONE without BIST_FAIL' $(CONTROL_BUILD)/fault/crossing.log \
	  && ! grep -qE '%Error|%Fatal' $(CONTROL_BUILD)/fault/crossing.log
