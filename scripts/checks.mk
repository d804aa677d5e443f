# Project checks beside signoff: reset X check, scan shift, flat timing, floorplan targets,
# BIST on the netlists and the IR split between the levels

CHECK_DIR := $(BUILD)/checks
CHECK_FAULT_DIR := $(CHECK_DIR)/faults

# Latest database of each level, and its netlist. Before routing the netlist
# is written from the database under build/checks.
latest = $(firstword $(wildcard $(addprefix $(1)/,$(2))))
TOP_DB ?= $(or $(call latest,$(TOP_DIR),final.odb cts.odb scan.odb place.odb),$(TOP_DIR)/place.odb)
PART_DB ?= $(or $(call latest,$(PART_DIR),final.odb cts.odb scan.odb place.odb),$(PART_DIR)/place.odb)
TOP_NETLIST ?= $(or $(wildcard $(TOP_DIR)/final.v),$(CHECK_DIR)/netlists/$(TOP).v)
PART_NETLIST ?= $(or $(wildcard $(PART_DIR)/final.v),$(CHECK_DIR)/netlists/$(PART).v)

$(CHECK_DIR)/netlists/$(TOP).v: $(TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(TOP_DB) NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECK_DIR)/netlists/$(PART).v: $(PART_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(PART_DB) NETLIST_OUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

.PHONY: checks checks-faults xcheck xcheck-fault

checks: xcheck targets flat-timing liberty-vs-flat scan-shift bist-netlist ir-split pin-edges control-crossing
checks-faults: xcheck-fault targets-fault liberty-vs-flat-fault handoff-fault handoff-flat-fault scan-shift-fault bist-netlist-fault ir-split-fault pin-edges-fault

# Kit cell models, one copy per flavour. The kit ships RVT only, so each copy
# renames the cells and the UDPs. Flop and latch outputs get 10 ps, because at
# zero delay a flop behind a deeper clock branch or a clock gate samples its
# neighbour's new value.
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_FLAVORS := R L SL
CELL_MODELS := $(foreach flavor,$(SIM_FLAVORS),$(CHECK_DIR)/cells/asap7_$(flavor).v)
MACRO_MODEL := rtl/macros/fakeregfile_128x64.sv

$(CHECK_DIR)/cells/asap7_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' \
	    -e 's/buf (\(QN\?\), int_fwire_IQ/buf #0.01 (\1, int_fwire_IQ/' $(KIT_MODELS) > $@.tmp
	mv $@.tmp $@

# Icarus looks for an included file in the working directory, not beside the
# file that includes it, so the benches find the netlist harness through -I
ICARUS := iverilog -g2012 -Wno-timescale -Iscripts
HARNESS := scripts/netlist_harness.svh

# Reset X check: after both resets no control output is X or Z
XCHECK_DIR := $(CHECK_DIR)/xcheck

xcheck: scripts/xcheck_tb.sv $(HARNESS) $(TOP_NETLIST) $(PART_NETLIST) $(MACRO_MODEL) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: $(TOP_NETLIST) with $(PART_NETLIST)"
	$(ICARUS) -s xcheck_tb -o $(XCHECK_DIR)/sim.vvp scripts/xcheck_tb.sv $(TOP_NETLIST) $(PART_NETLIST) \
	    $(MACRO_MODEL) $(CELL_MODELS) > $(XCHECK_DIR)/compile.log 2>&1 || { tail -20 $(XCHECK_DIR)/compile.log; exit 1; }
	vvp -n $(XCHECK_DIR)/sim.vvp > $(XCHECK_DIR)/sim.log 2>&1 || { tail -20 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep '^xcheck:' $(XCHECK_DIR)/sim.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/sim.log

# The same check on a top netlist whose test_bist_done flop has lost its reset
xcheck-fault: tests/faults/xcheck_unreset_flop.py $(TOP_NETLIST) $(PART_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/xcheck_unreset_flop.py $(TOP_NETLIST) test_bist_done $(CHECK_FAULT_DIR)/unreset_top.v
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck TOP_NETLIST=$(CHECK_FAULT_DIR)/unreset_top.v XCHECK_DIR=$(CHECK_FAULT_DIR)/xcheck; then \
	    echo "xcheck passed a flop without reset"; exit 1; fi
	grep -q '^xcheck: test_bist_done is x' $(CHECK_FAULT_DIR)/xcheck/sim.log
	@echo "xcheck-fault: failed as it should"

# Floorplan, Vt and clock targets of each level, from its latest database
TARGETS_DIR := $(CHECK_DIR)/targets
spef_of = $(if $(filter %/final.odb,$(1)),$(dir $(1))final.spef)
PART_TARGETS_ENV = CHECK_ODB=$(PART_DB) CHECK_SDC=constraints/$(PART).func.sdc \
    CHECK_LIBS="$(STD_LIBS) $(MACRO_LIBS)" CHECK_SPEF=$(call spef_of,$(PART_DB))
TOP_TARGETS_ENV = CHECK_ODB=$(TOP_DB) CHECK_SDC=constraints/$(TOP).func.sdc \
    CHECK_LIBS="$(STD_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/reorder_part_slow.lib" CHECK_SPEF=$(call spef_of,$(TOP_DB))

.PHONY: targets targets-part targets-top targets-fault

targets: targets-part targets-top

targets-part: scripts/check_targets.tcl $(PART_DB) $(STD_LIBS) $(MACRO_LIBS)
	@mkdir -p $(TARGETS_DIR)
	$(PART_TARGETS_ENV) $(OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/part.log 2>&1; \
	    status=$$?; grep '^targets:' $(TARGETS_DIR)/part.log || tail -20 $(TARGETS_DIR)/part.log; exit $$status

targets-top: scripts/check_targets.tcl $(TOP_DB) $(STD_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/reorder_part_slow.lib
	@mkdir -p $(TARGETS_DIR)
	$(TOP_TARGETS_ENV) $(OPENROAD) scripts/check_targets.tcl > $(TARGETS_DIR)/top.log 2>&1; \
	    status=$$?; grep '^targets:' $(TARGETS_DIR)/top.log || tail -20 $(TARGETS_DIR)/top.log; exit $$status

# The same check on a top with rast_valid on the west edge, on one with a
# 10.4 um channel, on a partition with an AND gate on a register file's clock
# and on one whose register file has lost its read address and enable
targets-fault: scripts/check_targets.tcl tests/faults/targets_bad_floorplan.tcl tests/faults/targets_bad_clock.tcl \
        $(TOP_DB) $(PART_DB) $(STD_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/reorder_part_slow.lib
	@mkdir -p $(CHECK_FAULT_DIR)
	for fault in pin channel; do \
	    CHECK_ODB=$(TOP_DB) FAULT=$$fault FAULT_ODB=$(CHECK_FAULT_DIR)/targets_$$fault.odb \
	        $(OPENROAD) tests/faults/targets_bad_floorplan.tcl > $(CHECK_FAULT_DIR)/targets_$$fault.make.log 2>&1 \
	        || { tail -5 $(CHECK_FAULT_DIR)/targets_$$fault.make.log; exit 1; }; \
	    if $(TOP_TARGETS_ENV) CHECK_ODB=$(CHECK_FAULT_DIR)/targets_$$fault.odb CHECK_SPEF= \
	        $(OPENROAD) scripts/check_targets.tcl > $(CHECK_FAULT_DIR)/targets_$$fault.log 2>&1; then \
	        echo "targets passed the $$fault fault"; exit 1; fi; \
	done
	for fault in sink macro; do \
	    CHECK_ODB=$(PART_DB) FAULT=$$fault FAULT_ODB=$(CHECK_FAULT_DIR)/targets_$$fault.odb \
	        $(OPENROAD) tests/faults/targets_bad_clock.tcl > $(CHECK_FAULT_DIR)/targets_$$fault.make.log 2>&1 \
	        || { tail -5 $(CHECK_FAULT_DIR)/targets_$$fault.make.log; exit 1; }; \
	    if $(PART_TARGETS_ENV) CHECK_ODB=$(CHECK_FAULT_DIR)/targets_$$fault.odb CHECK_SPEF= \
	        $(OPENROAD) scripts/check_targets.tcl > $(CHECK_FAULT_DIR)/targets_$$fault.log 2>&1; then \
	        echo "targets passed the $$fault fault"; exit 1; fi; \
	done
	grep -E '^targets: pin_edges +FAIL .*rast_valid \(west\)' $(CHECK_FAULT_DIR)/targets_pin.log
	grep -E '^targets: channels +FAIL' $(CHECK_FAULT_DIR)/targets_channel.log
	grep -E '^targets: clock_sinks +FAIL .*, 1 unclassified: fault_clock_and/A \(AND2x2_ASAP7_75t_R\)$$' $(CHECK_FAULT_DIR)/targets_sink.log
	grep -E '^targets: macro_clock +FAIL +u_buffer\.u_bank0_slice0\.u_macro: no register at its read address and enable$$' \
	    $(CHECK_FAULT_DIR)/targets_macro.log
	@echo "targets-fault: failed as it should"

# Flat timing in OpenSTA: both levels' netlists and parasitics, every mode at
# both corners, one corner a session
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_MODES := func bist shift
FLAT_CORNERS := slow fast
FLAT_SDC_func := constraints/$(TOP).func.sdc constraints/$(TOP).io.sdc
FLAT_SDC_bist := constraints/$(TOP).bist.sdc constraints/$(TOP).io.sdc
FLAT_SDC_shift := constraints/$(TOP).shift.sdc
FLAT_LIBS_slow := $(STD_LIBS) $(MACRO_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)
TOP_SPEF ?= $(if $(filter %/final.v,$(TOP_NETLIST)),$(dir $(TOP_NETLIST))final.spef)
PART_SPEF ?= $(if $(filter %/final.v,$(PART_NETLIST)),$(dir $(PART_NETLIST))final.spef)
FLAT_PROPAGATED ?= $(if $(and $(filter %/final.v,$(TOP_NETLIST)),$(filter %/final.v,$(PART_NETLIST))),1,0)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@grep -h -E '^flat-timing: \S+ \S+: ((setup|hold) WNS|test_scan_en )|: (pass|FAIL)' $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_RUNS)))
	@! grep -q -E '^flat-timing: \S+ \S+: FAIL' $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_RUNS)))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: scripts/flat_timing.tcl $(TOP_NETLIST) $(PART_NETLIST) $(STD_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
	@mkdir -p $(FLAT_DIR)
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" FLAT_SDC="$(FLAT_SDC_$(word 1,$(subst _, ,$*)))" \
	    TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF) \
	    FLAT_PROPAGATED=$(FLAT_PROPAGATED) sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	    || { grep '^flat-timing' $(FLAT_DIR)/$*.log || tail -20 $(FLAT_DIR)/$*.log; true; }
	@grep -q -E '^flat-timing: \S+ \S+: (pass|FAIL)$$' $(FLAT_DIR)/$*.log || { echo "flat-timing $*: did not finish"; exit 1; }

# The top's hand-off Liberty against flat timing of the same netlists, at the
# slow and fast corners. The fault compares the fast model with slow flat
# timing and must fail.
LIBERTY_DIR := $(CHECK_DIR)/liberty
LIBERTY_CORNERS := slow fast
LIBERTY_LIBS_slow := $(STD_LIBS) $(MACRO_LIBS)
LIBERTY_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)
LIBERTY_ENV = COMPARE_CORNER=$(1) COMPARE_LIBS="$(LIBERTY_LIBS_$(1))" TOP_NETLIST=$(TOP_NETLIST) \
    COMPARE_TSV=$(LIBERTY_DIR)/flat_$(1).tsv

.PHONY: liberty-vs-flat liberty-vs-flat-fault $(addprefix liberty-vs-flat-,$(LIBERTY_CORNERS))

liberty-vs-flat: $(addprefix liberty-vs-flat-,$(LIBERTY_CORNERS))
	@grep -h '^liberty-vs-flat: ' $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_DIR)/model_$(corner).log)
	@! grep -q -E '^liberty-vs-flat: \S+ model: FAIL' $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_DIR)/model_$(corner).log)

$(LIBERTY_DIR)/flat_%.tsv: scripts/liberty_vs_flat.tcl $(TOP_NETLIST) $(PART_NETLIST) $(TOP_SPEF) $(PART_SPEF)
	@mkdir -p $(@D)
	$(call LIBERTY_ENV,$*) COMPARE_STEP=flat PART_NETLIST=$(PART_NETLIST) TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF) \
	    sta -no_splash -exit scripts/liberty_vs_flat.tcl > $(LIBERTY_DIR)/flat_$*.log 2>&1 \
	    || { tail -5 $(LIBERTY_DIR)/flat_$*.log; exit 1; }

$(addprefix liberty-vs-flat-,$(LIBERTY_CORNERS)): liberty-vs-flat-%: $(LIBERTY_DIR)/flat_%.tsv $(HANDOFF_DIR)/$(TOP)/$(TOP)_%.lib \
        $(HANDOFF_DIR)/$(TOP)/$(TOP)_%_min.lib
	$(call LIBERTY_ENV,$*) COMPARE_STEP=model MODEL_LIB=$(HANDOFF_DIR)/$(TOP)/$(TOP)_$*.lib \
	    MODEL_MIN_LIB=$(HANDOFF_DIR)/$(TOP)/$(TOP)_$*_min.lib \
	    sta -no_splash -exit scripts/liberty_vs_flat.tcl > $(LIBERTY_DIR)/model_$*.log 2>&1 || true
	@grep -q -E '^liberty-vs-flat: \S+ model: (pass|FAIL)$$' $(LIBERTY_DIR)/model_$*.log \
	    || { tail -5 $(LIBERTY_DIR)/model_$*.log; echo "liberty-vs-flat $*: did not finish"; exit 1; }

liberty-vs-flat-fault: $(LIBERTY_DIR)/flat_slow.tsv $(HANDOFF_DIR)/$(TOP)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP)/$(TOP)_fast_min.lib
	@mkdir -p $(CHECK_FAULT_DIR)
	if $(call LIBERTY_ENV,slow) COMPARE_STEP=model MODEL_LIB=$(HANDOFF_DIR)/$(TOP)/$(TOP)_fast.lib \
	    MODEL_MIN_LIB=$(HANDOFF_DIR)/$(TOP)/$(TOP)_fast_min.lib \
	    sta -no_splash -exit scripts/liberty_vs_flat.tcl > $(CHECK_FAULT_DIR)/liberty_vs_flat.log 2>&1; then \
	    echo "liberty-vs-flat passed the fast model against slow flat timing"; exit 1; fi
	grep -E '^liberty-vs-flat: slow model: setup slack, model minus flat, worst \+[0-9.]+ ps .*: FAIL$$' \
	    $(CHECK_FAULT_DIR)/liberty_vs_flat.log
	@echo "liberty-vs-flat-fault: failed as it should"

# The partition's fast view written with every output's early arrival read
# 100 ps late: the early model's own check must stop the view
.PHONY: handoff-fault
handoff-fault: tests/faults/handoff_early_model.tcl $(HANDOFF_SCRIPT) $(PART_DIR)/final.odb \
        $(HANDOFF_DIR)/$(PART)/$(PART).spef $(HANDOFF_DIR)/$(PART)/logs/fast_inputs.sdc $(HANDOFF_LIBS_fast)
	@mkdir -p $(CHECK_FAULT_DIR)/handoff
	if LEVEL=$(PART) LEVEL_DB=$(PART_DIR)/final.odb OUT_DIR=$(CHECK_FAULT_DIR)/handoff VIEW=fast \
	    VIEW_LIBS="$(HANDOFF_LIBS_fast)" MODEL_CLOCKS="$(HANDOFF_CLOCKS_$(PART))" SPEF=$(HANDOFF_DIR)/$(PART)/$(PART).spef \
	    INPUT_TRANSITIONS=$(HANDOFF_DIR)/$(PART)/logs/fast_inputs.sdc $(HANDOFF_OPENROAD) tests/faults/handoff_early_model.tcl > $(CHECK_FAULT_DIR)/handoff_early_model.log 2>&1; then \
	    echo "handoff-fault: the view was written with early arrivals after late ones"; exit 1; fi
	grep -E 'handoff: output \S+ arrives [0-9.]+ ps later early than late' $(CHECK_FAULT_DIR)/handoff_early_model.log
	@echo "handoff-fault: failed as it should"

# The top's slow model written flat with u_part3's SPEF left out: the view's
# annotation check must stop it
.PHONY: handoff-flat-fault
handoff-flat-fault: $(HANDOFF_SCRIPT) $(HANDOFF_FLAT_INPUTS_$(TOP)) $(HANDOFF_DIR)/$(TOP)/$(TOP).spef \
        $(HANDOFF_DIR)/$(TOP)/logs/slow_inputs.sdc $(HANDOFF_LIBS_slow)
	@mkdir -p $(CHECK_FAULT_DIR)/handoff_flat
	if LEVEL=$(TOP) LEVEL_DB=$(TOP_DIR)/final.odb OUT_DIR=$(CHECK_FAULT_DIR)/handoff_flat VIEW=slow \
	    VIEW_LIBS="$(HANDOFF_LIBS_slow)" MODEL_CLOCKS="$(HANDOFF_CLOCKS_$(TOP))" SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef \
	    INPUT_TRANSITIONS=$(HANDOFF_DIR)/$(TOP)/logs/slow_inputs.sdc \
	    FLAT_NETLISTS="$(HANDOFF_FLAT_NETLISTS)" \
	    FLAT_SPEFS="$(call handoff_flat_spefs,$(filter-out u_part3,$(HANDOFF_PARTITIONS)))" \
	    $(HANDOFF_LIB_TOOL_$(TOP)) $(HANDOFF_SCRIPT) > $(CHECK_FAULT_DIR)/handoff_flat.log 2>&1; then \
	    echo "handoff-flat-fault: the model was written without u_part3's wires"; exit 1; fi
	grep -E -o 'handoff: SPEF leaves [0-9]+ drivers with loads and [0-9]+ partially unannotated' $(CHECK_FAULT_DIR)/handoff_flat.log
	@echo "handoff-flat-fault: failed as it should"

# Scan shift through every chain of both levels' netlists together
SHIFT_DIR := $(CHECK_DIR)/scan_shift
TOP_CHAINS ?= $(TOP_DIR)/scan/chains.txt
SHIFT_PLUSARGS ?=
PART_CHAINS ?= $(PART_DIR)/scan/chains.txt

.PHONY: scan-shift scan-shift-fault

scan-shift: scripts/scan_shift_tb.sv $(HARNESS) scripts/chain_lengths.tcl $(TOP_NETLIST) $(PART_NETLIST) $(TOP_CHAINS) $(PART_CHAINS) \
        $(MACRO_MODEL) $(CELL_MODELS)
	@mkdir -p $(SHIFT_DIR)
	@echo "scan-shift: $(TOP_NETLIST) with $(PART_NETLIST), chains from $(TOP_CHAINS) and $(PART_CHAINS)"
	tclsh scripts/chain_lengths.tcl $(TOP_CHAINS) $(PART_CHAINS) > $(SHIFT_DIR)/lengths.txt
	$(ICARUS) -s scan_shift_tb -o $(SHIFT_DIR)/sim.vvp scripts/scan_shift_tb.sv $(TOP_NETLIST) $(PART_NETLIST) \
	    $(MACRO_MODEL) $(CELL_MODELS) > $(SHIFT_DIR)/compile.log 2>&1 || { tail -20 $(SHIFT_DIR)/compile.log; exit 1; }
	vvp -n $(SHIFT_DIR)/sim.vvp $$(cat $(SHIFT_DIR)/lengths.txt) $(SHIFT_PLUSARGS) > $(SHIFT_DIR)/sim.log 2>&1 || { tail -20 $(SHIFT_DIR)/sim.log; exit 1; }
	@grep '^scan-shift:' $(SHIFT_DIR)/sim.log
	@grep -qx 'SCAN SHIFT PASS' $(SHIFT_DIR)/sim.log

# The same check on a top netlist whose chains 0 and 1 have swapped the scan
# inputs of their 100th flops
scan-shift-fault: tests/faults/scan_swap_links.py $(TOP_NETLIST) $(TOP_CHAINS)
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 tests/faults/scan_swap_links.py $(TOP_NETLIST) $(TOP_CHAINS) 0 1 100 $(CHECK_FAULT_DIR)/swapped_top.v
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	    TOP_NETLIST=$(CHECK_FAULT_DIR)/swapped_top.v SHIFT_DIR=$(CHECK_FAULT_DIR)/scan_shift; then \
	    echo "scan-shift passed swapped scan inputs"; exit 1; fi
	grep -q '^scan-shift: chain 0 FAIL' $(CHECK_FAULT_DIR)/scan_shift/sim.log
	grep -q '^scan-shift: chain 1 FAIL' $(CHECK_FAULT_DIR)/scan_shift/sim.log
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	    SHIFT_PLUSARGS=+reset_pulse=100 SHIFT_DIR=$(CHECK_FAULT_DIR)/scan_shift_reset; then \
	    echo "scan-shift passed a reset pulse in the shift"; exit 1; fi
	grep -q '^scan-shift: rst_n FAIL' $(CHECK_FAULT_DIR)/scan_shift_reset/sim.log
	@echo "scan-shift-fault: failed as it should"

# Memory BIST of all 36 macros, started from test_bist_start and read back over APB.
# The model goes first, because the bench sets its fault package.
BIST_DIR := $(CHECK_DIR)/bist
BIST_PLUSARGS ?=

.PHONY: bist-netlist bist-netlist-fault

bist-netlist: scripts/bist_tb.sv $(HARNESS) $(TOP_NETLIST) $(PART_NETLIST) $(MACRO_MODEL) $(CELL_MODELS)
	@mkdir -p $(BIST_DIR)
	@echo "bist-netlist: $(TOP_NETLIST) with $(PART_NETLIST)"
	$(ICARUS) -s bist_tb -o $(BIST_DIR)/sim.vvp $(MACRO_MODEL) scripts/bist_tb.sv $(TOP_NETLIST) $(PART_NETLIST) \
	    $(CELL_MODELS) > $(BIST_DIR)/compile.log 2>&1 || { tail -20 $(BIST_DIR)/compile.log; exit 1; }
	vvp -n $(BIST_DIR)/sim.vvp $(BIST_PLUSARGS) > $(BIST_DIR)/sim.log 2>&1 || { tail -20 $(BIST_DIR)/sim.log; exit 1; }
	@grep '^bist-netlist:' $(BIST_DIR)/sim.log
	@grep -qx 'BIST NETLIST PASS' $(BIST_DIR)/sim.log

# The same run with bit 37 of macro 23 stuck at 0 in the model
bist-netlist-fault: scripts/bist_tb.sv $(HARNESS) $(TOP_NETLIST) $(PART_NETLIST) $(MACRO_MODEL) $(CELL_MODELS)
	@mkdir -p $(CHECK_FAULT_DIR)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-netlist BIST_DIR=$(CHECK_FAULT_DIR)/bist \
	    BIST_PLUSARGS="+fault_macro=u_part2.u_buffer.u_bank1_slice3 +fault_bit=37"; then \
	    echo "bist-netlist passed a stuck bit"; exit 1; fi
	grep -q '^bist-netlist: macro 23 (u_part2.u_buffer.u_bank1_slice3) failed' $(CHECK_FAULT_DIR)/bist/sim.log
	test $$(grep -c '^bist-netlist: macro [0-9]* (' $(CHECK_FAULT_DIR)/bist/sim.log) -eq 1
	@echo "bist-netlist-fault: failed as it should"

# Static IR drop of both levels together, from their sign-off reports and the
# top's voltage maps in the ir folder beside its report
IR_PART_REPORT ?= $(BUILD)/signoff/$(PART)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
IR_CASES := tests/cases/ir_split
IR_FAULT_DIR := $(CHECK_FAULT_DIR)/ir_split

.PHONY: ir-split ir-split-fault

ir-split: scripts/ir_split.py
	python3 scripts/ir_split.py $(IR_PART_REPORT) $(IR_TOP_REPORT)

# The split passes the clean case. It fails a top at 2.1% at the u_part2 pin
# while its own cells pass, a top map without partition rows, and a partition
# report without its ir_drop_pct figure.
ir-split-fault: scripts/ir_split.py $(wildcard $(IR_CASES)/*.json $(IR_CASES)/*/report.json $(IR_CASES)/*/ir/*.csv)
	@mkdir -p $(IR_FAULT_DIR)
	python3 scripts/ir_split.py $(IR_CASES)/reorder_part.json $(IR_CASES)/scamper_top/report.json > $(IR_FAULT_DIR)/clean.log \
	    || { cat $(IR_FAULT_DIR)/clean.log; echo "ir-split failed the clean case"; exit 1; }
	test $$(grep -c '^ir-split: V[DS][DS] at .*: pass$$' $(IR_FAULT_DIR)/clean.log) -eq 4
	if python3 scripts/ir_split.py $(IR_CASES)/reorder_part.json $(IR_CASES)/scamper_top_high/report.json > $(IR_FAULT_DIR)/high.log; then \
	    echo "ir-split passed a top at 2.1%"; exit 1; fi
	grep -E '^ir-split: scamper_top worst rail VSS 2.105 % .*: FAIL' $(IR_FAULT_DIR)/high.log
	grep -E '^ir-split: VSS at the partition cells 2.105 % \(u_part2 pin\) \+ .*: FAIL$$' $(IR_FAULT_DIR)/high.log
	grep -E "^ir-split: VSS at the top's own cells .*: pass$$" $(IR_FAULT_DIR)/high.log
	if python3 scripts/ir_split.py $(IR_CASES)/reorder_part.json $(IR_CASES)/scamper_top_no_pins/report.json > $(IR_FAULT_DIR)/no_pins.log; then \
	    echo "ir-split passed a top map without partition rows"; exit 1; fi
	test $$(grep -c '^ir-split: scamper_top V[DS][DS] NOT RUN, no partition rows' $(IR_FAULT_DIR)/no_pins.log) -eq 2
	test $$(grep -c '^ir-split: V[DS][DS] at the partition cells NOT RUN' $(IR_FAULT_DIR)/no_pins.log) -eq 2
	if python3 scripts/ir_split.py $(IR_CASES)/reorder_part_no_figure.json $(IR_CASES)/scamper_top/report.json > $(IR_FAULT_DIR)/missing.log; then \
	    echo "ir-split passed a report without its figure"; exit 1; fi
	grep -E '^ir-split: reorder_part NOT RUN, .* no ir_drop_pct figure' $(IR_FAULT_DIR)/missing.log
	@echo "ir-split-fault: failed as it should"

# Pins by edge and layer, from each level's hand-off LEF, checked against
# the plan of the pin stages (flow/scripts/pins.tcl, flow/top/pins.tcl). The
# tables go into the integration notes: make pin-edges-doc copies them to
# doc/, where they are committed.
.PHONY: pin-edges pin-edges-doc pin-edges-fault
PIN_EDGE_DIR := $(CHECK_DIR)/pin_edges
PIN_EDGE_PLAN_$(TOP) := --plan eng=north --plan cmd_=west --plan apb_=west --plan rast_=east \
    --plan test_=south --plan clk=south --plan rst_n=south
PIN_EDGE_PLAN_$(PART) := --plan eng_=north --plan '*=south'
PIN_EDGE_CASES := tests/cases/pin_edges

pin-edges: $(PIN_EDGE_DIR)/$(TOP).rst $(PIN_EDGE_DIR)/$(PART).rst

define pin_edge_rule
$(PIN_EDGE_DIR)/$(1).rst: $(HANDOFF_DIR)/$(1)/$(1).lef scripts/pin_edges.py
	@mkdir -p $$(@D)
	python3 scripts/pin_edges.py $$< $(1) $$@ $(PIN_EDGE_PLAN_$(1))
endef
$(foreach level,$(TOP) $(PART),$(eval $(call pin_edge_rule,$(level))))

pin-edges-doc: pin-edges
	cp $(PIN_EDGE_DIR)/$(TOP).rst doc/pin_edges_top.rst
	cp $(PIN_EDGE_DIR)/$(PART).rst doc/pin_edges_partition.rst

# The check passes the clean case, and fails a pin that touches no edge and a
# pin on an edge other than its planned one, or with no plan at all
pin-edges-fault: scripts/pin_edges.py $(wildcard $(PIN_EDGE_CASES)/*.lef)
	@mkdir -p $(CHECK_FAULT_DIR)
	python3 scripts/pin_edges.py $(PIN_EDGE_CASES)/good.lef small $(CHECK_FAULT_DIR)/pin_edges.rst \
	    --plan in=north --plan out=east
	if python3 scripts/pin_edges.py $(PIN_EDGE_CASES)/off_edge.lef small $(CHECK_FAULT_DIR)/pin_edges.rst \
	    --plan in=north --plan out=east 2> $(CHECK_FAULT_DIR)/pin_edges_off.log; then \
	    echo "pin-edges passed a pin off the die edge"; exit 1; fi
	grep -q 'pin out_b touches no edge' $(CHECK_FAULT_DIR)/pin_edges_off.log
	if python3 scripts/pin_edges.py $(PIN_EDGE_CASES)/good.lef small $(CHECK_FAULT_DIR)/pin_edges.rst \
	    --plan in=north --plan out=west 2> $(CHECK_FAULT_DIR)/pin_edges_plan.log; then \
	    echo "pin-edges passed a pin off its planned edge"; exit 1; fi
	grep -q 'out_b on east, plan west' $(CHECK_FAULT_DIR)/pin_edges_plan.log
	if python3 scripts/pin_edges.py $(PIN_EDGE_CASES)/good.lef small $(CHECK_FAULT_DIR)/pin_edges.rst \
	    --plan in=north 2> $(CHECK_FAULT_DIR)/pin_edges_none.log; then \
	    echo "pin-edges passed a pin with no plan"; exit 1; fi
	grep -q 'out_b on east, plan none' $(CHECK_FAULT_DIR)/pin_edges_none.log
	@echo "pin-edges-fault: clean case passes, three bad cases fail"
