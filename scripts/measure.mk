# Measurements of both levels' final databases for the run records

MEASURE_DIR := $(CHECK_DIR)/measure
MEASURE_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# The rules list the final databases. The libraries and the partition views
# are read but not listed, because their rules would write them again (a
# view from a changed stamp). The sessions fail on a missing one, and the
# views change with the partition's final database.
MEASURE_TOP_FILES := $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
MEASURE_PART_FILES := $(PART_DIR)/final.odb $(PART_DIR)/final.v $(PART_DIR)/final.spef

# A session's log shows its own lines on failure, or its last ones
measure_log = > $(1) 2>&1 || { grep '^measure' $(1) || tail -20 $(1); exit 1; }

.PHONY: measure measure-fault

# Hold buffers, classified at the fast corner
$(MEASURE_DIR)/hold_top.tsv $(MEASURE_DIR)/loop_registers.txt &: scripts/measure_hold.tcl flow/top/corners.tcl \
        $(TOP_SDC_FUNC) $(MEASURE_TOP_FILES)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_LEVEL=top MEASURE_ODB=$(TOP_DIR)/final.odb MEASURE_SPEF=$(TOP_DIR)/final.spef \
	    MEASURE_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/$(PART)_fast.lib" MEASURE_SDC="$(TOP_SDC_FUNC)" \
	    MEASURE_OUT=$(MEASURE_DIR)/hold_top.tsv MEASURE_LOOP_OUT=$(MEASURE_DIR)/loop_registers.txt \
	    $(MEASURE_OPENROAD) scripts/measure_hold.tcl $(call measure_log,$(MEASURE_DIR)/hold_top.log)

$(MEASURE_DIR)/hold_part.tsv: scripts/measure_hold.tcl $(PART_SDC) $(MEASURE_PART_FILES)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_LEVEL=part MEASURE_ODB=$(PART_DIR)/final.odb MEASURE_SPEF=$(PART_DIR)/final.spef \
	    MEASURE_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" MEASURE_SDC="$(PART_SDC)" MEASURE_OUT=$@ \
	    $(MEASURE_OPENROAD) scripts/measure_hold.tcl $(call measure_log,$(MEASURE_DIR)/hold_part.log)

# Power groups of the top's instances
$(MEASURE_DIR)/power_groups.tsv: scripts/measure_power_groups.tcl $(TOP_DIR)/final.odb
	@mkdir -p $(MEASURE_DIR)
	MEASURE_ODB=$(TOP_DIR)/final.odb MEASURE_LIBS="$(STD_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/$(PART)_slow.lib" \
	    MEASURE_SDC=constraints/$(TOP).func.sdc MEASURE_OUT=$@ \
	    $(MEASURE_OPENROAD) scripts/measure_power_groups.tcl $(call measure_log,$(MEASURE_DIR)/power_groups.log)

# Clock arrivals, one session per level and corner. At the top the
# partition's view of the same corner stands in for it.
MEASURE_CORNERS := slow typical fast
MEASURE_LIBS_slow := $(FLAT_LIBS_slow)
MEASURE_LIBS_typical := $(VIEW_LIBS_typical)
MEASURE_LIBS_fast := $(FLAT_LIBS_fast)

$(MEASURE_DIR)/arrivals_top_%.tsv: scripts/measure_arrivals.tcl $(MEASURE_TOP_FILES) $(MEASURE_DIR)/loop_registers.txt
	MEASURE_ODB=$(TOP_DIR)/final.odb MEASURE_SPEF=$(TOP_DIR)/final.spef \
	    MEASURE_LIBS="$(MEASURE_LIBS_$*) $(VIEW_DIR)/$(PART)_$*.lib" MEASURE_SDC=constraints/$(TOP).func.sdc \
	    MEASURE_CORNER=$* MEASURE_LOOP=$(MEASURE_DIR)/loop_registers.txt MEASURE_OUT=$@ \
	    $(MEASURE_OPENROAD) scripts/measure_arrivals.tcl $(call measure_log,$(MEASURE_DIR)/arrivals_top_$*.log)

$(MEASURE_DIR)/arrivals_part_%.tsv: scripts/measure_arrivals.tcl $(MEASURE_PART_FILES)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_ODB=$(PART_DIR)/final.odb MEASURE_SPEF=$(PART_DIR)/final.spef MEASURE_LIBS="$(MEASURE_LIBS_$*)" \
	    MEASURE_SDC=constraints/$(PART).func.sdc MEASURE_CORNER=$* MEASURE_OUT=$@ \
	    $(MEASURE_OPENROAD) scripts/measure_arrivals.tcl $(call measure_log,$(MEASURE_DIR)/arrivals_part_$*.log)

# test_scan_en at every flop, flat, in the shift mode's SDC
$(MEASURE_DIR)/scan_enable_%.tsv $(MEASURE_DIR)/scan_path_%.tsv: scripts/measure_scan_enable.tcl \
        $(MEASURE_TOP_FILES) $(MEASURE_PART_FILES)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_CORNER=$* MEASURE_LIBS="$(FLAT_LIBS_$*)" MEASURE_SDC=constraints/$(TOP).shift.sdc \
	    TOP_NETLIST=$(TOP_DIR)/final.v PART_NETLIST=$(PART_DIR)/final.v \
	    TOP_SPEF=$(TOP_DIR)/final.spef PART_SPEF=$(PART_DIR)/final.spef \
	    MEASURE_OUT=$(MEASURE_DIR)/scan_enable_$*.tsv MEASURE_PATH=$(MEASURE_DIR)/scan_path_$*.tsv \
	    sta -no_splash -exit scripts/measure_scan_enable.tcl $(call measure_log,$(MEASURE_DIR)/scan_enable_$*.log)

MEASURE_ITEMS := $(MEASURE_DIR)/hold_top.tsv $(MEASURE_DIR)/hold_part.tsv $(MEASURE_DIR)/power_groups.tsv \
    $(foreach level,top part,$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/arrivals_$(level)_$(corner).tsv)) \
    $(foreach corner,slow fast,$(MEASURE_DIR)/scan_enable_$(corner).tsv)

# Summary arguments: the power table, the top's netlist and the output
MEASURE_SIGNOFF_TOP := $(BUILD)/signoff/$(TOP)
MEASURE_SIGNOFF_PART := $(BUILD)/signoff/$(PART)
MEASURE_POWER_TSV ?= $(MEASURE_SIGNOFF_TOP)/power/instances.tsv
MEASURE_VIEWS := $(foreach corner,$(MEASURE_CORNERS),$(VIEW_DIR)/$(PART)_$(corner).lib)
measure_args = --out $(3) --top-design $(TOP) --part-design $(PART) \
    --top-odb $(TOP_DIR)/final.odb --part-odb $(PART_DIR)/final.odb \
    --inputs $(MEASURE_TOP_FILES) $(MEASURE_PART_FILES) $(MEASURE_VIEWS) $(1) \
        $(MEASURE_SIGNOFF_TOP)/report.json $(MEASURE_SIGNOFF_PART)/report.json \
    --hold top $(MEASURE_DIR)/hold_top.tsv $(MEASURE_DIR)/hold_top.log $(2) $(TOP_LOG_DIR) \
    --hold part $(MEASURE_DIR)/hold_part.tsv $(MEASURE_DIR)/hold_part.log $(PART_DIR)/final.v $(LOG_DIR) \
    --loop $(MEASURE_DIR)/loop_registers.txt --groups $(MEASURE_DIR)/power_groups.tsv --instances $(1) \
    --report $(MEASURE_SIGNOFF_TOP)/report.json --part-report $(MEASURE_SIGNOFF_PART)/report.json \
    --part-view $(VIEW_DIR)/$(PART)_typical.lib --clocks-log $(MEASURE_SIGNOFF_TOP)/power/clocks.log \
    --signoff-config signoff/$(TOP).toml signoff/$(TOP).limits.toml \
    --arrivals $(foreach level,top part,$(foreach corner,$(MEASURE_CORNERS),$(level):$(corner):$(MEASURE_DIR)/arrivals_$(level)_$(corner).tsv)) \
    --scan-enable $(foreach corner,slow fast,$(corner):$(MEASURE_DIR)/scan_enable_$(corner).tsv:$(MEASURE_DIR)/scan_path_$(corner).tsv) \
    --scan-out $(MEASURE_DIR)/scan_enable.tsv

# The summary is written afresh on every run, since the sign-off reports
# it reads have no rule of their own. The sessions are independent, and
# make -j4 measure runs them side by side.
measure: $(MEASURE_ITEMS) scripts/measure_summary.py
	python3 scripts/measure_summary.py $(call measure_args,$(MEASURE_POWER_TSV),$(TOP_DIR)/final.v,$(MEASURE_DIR)/summary.txt)

# The summary fails a power table in which u_part0 draws 1 mW more, and a
# top netlist whose hold buffers were renamed
MEASURE_FAULT_DIR := $(CHECK_FAULT_DIR)/measure
measure-fault: $(MEASURE_ITEMS) scripts/measure_summary.py
	@mkdir -p $(MEASURE_FAULT_DIR)
	awk -F'\t' -v OFS='\t' '$$1 == "u_part0" { $$6 = $$6 + 0.001 } { print }' $(MEASURE_POWER_TSV) \
	    > $(MEASURE_FAULT_DIR)/instances.tsv
	if python3 scripts/measure_summary.py $(call measure_args,$(MEASURE_FAULT_DIR)/instances.tsv,$(TOP_DIR)/final.v,$(MEASURE_FAULT_DIR)/power.txt) \
	    > $(MEASURE_FAULT_DIR)/power.log; then echo "measure passed a power table 1 mW over the report"; exit 1; fi
	grep -E '^measure: power: FAIL \(the groups add up to [0-9.]+ mW against power_mw' $(MEASURE_FAULT_DIR)/power.log
	sed 's/\bhold\([0-9]\)/renamed\1/' $(TOP_DIR)/final.v > $(MEASURE_FAULT_DIR)/no_hold.v
	if python3 scripts/measure_summary.py $(call measure_args,$(MEASURE_POWER_TSV),$(MEASURE_FAULT_DIR)/no_hold.v,$(MEASURE_FAULT_DIR)/hold.txt) \
	    > $(MEASURE_FAULT_DIR)/hold.log; then echo "measure passed a netlist without hold buffers"; exit 1; fi
	grep -E '^measure: hold top: FAIL \(.*no_hold.v has 0 hold buffers' $(MEASURE_FAULT_DIR)/hold.log
	@echo "measure-fault: failed as it should"

# Worst hold path into a register file at each level, fast corner, func mode
$(MEASURE_DIR)/macro_hold_part.txt: scripts/measure_macro_hold.tcl $(PART_SDC) $(MEASURE_PART_FILES)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_ODB=$(PART_DIR)/final.odb MEASURE_SPEF=$(PART_DIR)/final.spef \
	    MEASURE_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" MEASURE_SDC="$(PART_SDC)" \
	    $(MEASURE_OPENROAD) scripts/measure_macro_hold.tcl $(call measure_log,$@)

$(MEASURE_DIR)/macro_hold_top.txt: scripts/measure_macro_hold.tcl $(TOP_SDC_FUNC) $(MEASURE_TOP_FILES)
	@mkdir -p $(MEASURE_DIR)
	MEASURE_ODB=$(TOP_DIR)/final.odb MEASURE_SPEF=$(TOP_DIR)/final.spef \
	    MEASURE_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/$(PART)_fast.lib" MEASURE_SDC="$(TOP_SDC_FUNC)" \
	    $(MEASURE_OPENROAD) scripts/measure_macro_hold.tcl $(call measure_log,$@)

.PHONY: measure-macro-hold
measure-macro-hold: $(MEASURE_DIR)/macro_hold_part.txt $(MEASURE_DIR)/macro_hold_top.txt
	@grep -h '^measure: macro hold' $^
