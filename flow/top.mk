# Implementation flow: scamper_top through global placement, on the partition's views

TOP := scamper_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_STAMP_DIR := $(TOP_DIR)/stamps
TOP_LOG_DIR := $(TOP_DIR)/logs
VIEW_DIR := $(BUILD)/part_views
VIEW_STAMP_DIR := $(VIEW_DIR)/stamps

# The partition's flow takes 8 threads, so the top keeps to 6
TOP_THREADS ?= 6
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# Partition views, from the partition's latest placed database. The routed
# database can stand in for it (PART_VIEW_DB=build/reorder_part/final.odb).
PART_PLACED_DB ?= $(PART_DIR)/place.odb
PART_VIEW_DB ?= $(PART_PLACED_DB)
PART_LEF := $(VIEW_DIR)/reorder_part.lef
VIEW_CORNERS := slow typical fast
PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/reorder_part_$(corner).lib)

# The slow libraries are the partition flow's copies. The macro has one
# typical view, read at every corner.
VIEW_LIB_DIR := $(VIEW_DIR)/lib
VIEW_LIBS_slow := $(STD_LIBS) $(MACRO_LIBS)
VIEW_LIBS_typical := $(patsubst $(LIB_COPY_DIR)/%,$(VIEW_LIB_DIR)/%,$(subst _SS_,_TT_,$(STD_LIBS))) $(MACRO_LIBS)
VIEW_LIBS_fast := $(patsubst $(LIB_COPY_DIR)/%,$(VIEW_LIB_DIR)/%,$(subst _SS_,_FF_,$(STD_LIBS))) $(MACRO_LIBS)

$(VIEW_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

$(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's own RTL: every file of the design but the partition's reorder_* modules
TOP_JSON := designs/$(TOP).json
TOP_RTL := $(filter-out rtl/reorder_%,$(shell jq -r '.files[]' $(TOP_JSON)))

TOP_SDC_FUNC := constraints/$(TOP).func.sdc constraints/$(TOP).io.sdc

# The reset synchronizers clear asynchronously, and DFFASRHQNx1 is the one
# ASAP7 flop with a clear, so the top may use it
TOP_DONT_USE := $(filter-out DFFASRHQN%,$(DONT_USE))

# Settings for every top stage. The partition's views join the macro lists.
TOP_ENV := DESIGN=$(TOP) TOP_DIR=$(TOP_DIR) THREADS=$(TOP_THREADS) DONT_USE="$(TOP_DONT_USE)" \
    RTL_FILES="$(TOP_RTL)" SDC_FILES="$(TOP_SDC_FUNC)" \
    MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" \
    MACRO_LIBS="$(MACRO_LIBS) $(VIEW_DIR)/reorder_part_slow.lib"

# Stamps, as in the partition's flow: each holds a hash of its stage's
# inputs and settings, and changes only when they do
define top_stamp
$(1): FORCE | $(3)
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.list
	@echo '$(4)' >> $$@.list
	@sha1sum < $$@.list | cut -c1-40 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(notdir $$(basename $(1))): inputs changed"; fi
endef

$(eval $(call top_stamp,$(VIEW_STAMP_DIR)/lef.hash,flow/scripts/part_views.tcl,,))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_stamp,$(VIEW_STAMP_DIR)/$(corner).hash,\
    flow/scripts/part_views.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(VIEW_LIBS_$(corner)),$(VIEW_LIBS_$(corner)),)))

TOP_SYNTH_INPUTS := flow/top/synth.tcl flow/scripts/merge_libs.py $(TOP_RTL) $(STD_LIBS) $(MACRO_LIBS)
TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl flow/top/pins.tcl flow/scripts/platform.tcl flow/scripts/scan_swap.tcl \
    $(TOP_SDC_FUNC) $(STD_LEFS) $(MACRO_LEFS) $(TECH_LEF)
TOP_PDN_INPUTS := flow/top/pdn.tcl flow/top/power_sources.tcl flow/scripts/platform.tcl
TOP_PLACE_INPUTS := flow/top/place.tcl flow/top/pins.tcl flow/scripts/platform.tcl $(TOP_SDC_FUNC) \
    $(PLATFORM_DIR)/setRC.tcl

$(eval $(call top_stamp,$(TOP_STAMP_DIR)/synth.hash,$(TOP_SYNTH_INPUTS),$(STD_LIBS) $(MACRO_LIBS),$(VT_FLAVORS) $(TOP_DONT_USE)))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/floorplan.hash,$(TOP_FLOORPLAN_INPUTS),,))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/pdn.hash,$(TOP_PDN_INPUTS),,))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/place.hash,$(TOP_PLACE_INPUTS),,$(PLACE_DONT_USE)))

# Partition views, one OpenROAD session each
$(PART_LEF): $(PART_VIEW_DB) $(VIEW_STAMP_DIR)/lef.hash
	@mkdir -p $(VIEW_DIR)/logs
	VIEW=lef VIEW_DIR=$(VIEW_DIR) PART_DB=$(PART_VIEW_DB) \
	    $(TOP_OPENROAD) flow/scripts/part_views.tcl > $(VIEW_DIR)/logs/lef.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/logs/lef.log; exit 1; }

$(VIEW_DIR)/reorder_part_%.lib: $(PART_VIEW_DB) $(VIEW_STAMP_DIR)/%.hash
	@mkdir -p $(VIEW_DIR)/logs
	VIEW=$* VIEW_DIR=$(VIEW_DIR) PART_DB=$(PART_VIEW_DB) VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    $(TOP_OPENROAD) flow/scripts/part_views.tcl > $(VIEW_DIR)/logs/$*.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/logs/$*.log; exit 1; }

# Top stages
$(TOP_DIR)/synth.v: $(VIEW_DIR)/reorder_part_slow.lib $(TOP_STAMP_DIR)/synth.hash $(SYNTH_MERGED_LIB)
	@mkdir -p $(TOP_LOG_DIR)
	$(YOSYS_TMP) && $(TOP_ENV) TMPDIR=$$TMPDIR $(YOSYS) -l $(TOP_LOG_DIR)/synth.log -c flow/top/synth.tcl > /dev/null; \
	    status=$$?; rm -rf $$TMPDIR; exit $$status
	@cat $(TOP_DIR)/synth/own_cells.txt

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(PART_LEF) $(TOP_STAMP_DIR)/floorplan.hash
	@mkdir -p $(TOP_LOG_DIR)
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_LOG_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(TOP_LOG_DIR)/floorplan.log

# The bump list is committed beside its generator, for the sign-off settings
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(TOP_STAMP_DIR)/pdn.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_LOG_DIR)/pdn.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/pdn.log; exit 1; }
	@grep '^power_sources:' $(TOP_LOG_DIR)/pdn.log
	@if ! cmp -s $(TOP_DIR)/pdn/power_sources.toml flow/top/power_sources.toml; then \
	    cp $(TOP_DIR)/pdn/power_sources.toml flow/top/power_sources.toml; \
	    echo "pdn-top: flow/top/power_sources.toml rewritten, commit it"; fi

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb $(TOP_STAMP_DIR)/place.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_LOG_DIR)/place.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/place.log; exit 1; }
	@cat $(TOP_DIR)/place/summary.txt

.PHONY: part-views synth-top floorplan-top pdn-top place-top
part-views: $(PART_LEF) $(PART_LIBS)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb

synth: synth-top
floorplan: floorplan-top
pdn: pdn-top
place: place-top
