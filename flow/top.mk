# Implementation flow: scamper_top from RTL to GDS, on the partition's views

TOP := scamper_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_STAMP_DIR := $(TOP_DIR)/stamps
TOP_LOG_DIR := $(TOP_DIR)/logs
VIEW_DIR := $(BUILD)/part_views
VIEW_STAMP_DIR := $(VIEW_DIR)/stamps

# Timing ECO on the routed top: 1 repairs with extracted parasitics and
# routes the whole top again, 0 only fills the routed database and writes
# it out. 0 until the top's ECO has been run once: the routing stage's
# detailed route alone took over an hour here.
TOP_ECO_REPAIR ?= 0

# The top's stages run after the partition's, so they take 12 of the 15
# cores. Detailed routing differs with the thread count, so it is fixed.
TOP_THREADS ?= 12
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

# Partition views, from the routed partition. The placed database can stand
# in for it where only the top's early checks run, as in CI
# (PART_VIEW_DB=build/reorder_part/place.odb).
PART_VIEW_DB ?= $(PART_DIR)/final.odb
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

# The reset synchronizers and the core reset pipeline clear asynchronously,
# and DFFASRHQNx1 is the one ASAP7 flop with a clear, so the top may use it
TOP_DONT_USE := $(filter-out DFFASRHQN%,$(DONT_USE))

# Settings for every top stage. The partition's views join the macro lists.
TOP_ENV := DESIGN=$(TOP) TOP_DIR=$(TOP_DIR) THREADS=$(TOP_THREADS) DONT_USE="$(TOP_DONT_USE)" \
    RTL_FILES="$(TOP_RTL)" SDC_FILES="$(TOP_SDC_FUNC)" \
    MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" \
    MACRO_LIBS="$(MACRO_LIBS) $(VIEW_DIR)/reorder_part_slow.lib"

# From the clock tree on, the fast corner too, with the partition's fast view
TOP_CORNER_ENV := FAST_MACRO_LIBS="$(MACRO_LIBS) $(VIEW_DIR)/reorder_part_fast.lib" \
    PART_SLOW_LIB=$(VIEW_DIR)/reorder_part_slow.lib PART_FAST_LIB=$(VIEW_DIR)/reorder_part_fast.lib

# The partition's own layout goes into the top's GDS once it is routed. Until
# then the partition stays an empty cell, as the register file always does.
PART_GDS ?= $(PART_DIR)/final.gds
TOP_GDS_ALLOW_EMPTY := $(if $(wildcard $(PART_GDS)),$(GDS_ALLOW_EMPTY),$(GDS_ALLOW_EMPTY)|reorder_part)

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
TOP_SCAN_INPUTS := flow/top/scan.tcl flow/scripts/scan_common.tcl flow/scripts/platform.tcl
TOP_CTS_INPUTS := flow/scripts/reports.tcl flow/top/clock_balance.tcl flow/top/cts.tcl flow/scripts/far_sinks.tcl flow/top/corners.tcl $(TOP_SDC_FUNC) $(PLATFORM_DIR)/setRC.tcl $(FAST_LIBS)
TOP_ROUTE_INPUTS := flow/scripts/reports.tcl flow/scripts/slew_step.tcl flow/top/clock_balance.tcl flow/top/handoff.tcl flow/top/route.tcl flow/top/route_repair.tcl flow/top/corners.tcl $(TOP_SDC_FUNC) $(PLATFORM_DIR)/setRC.tcl $(FAST_LIBS)
TOP_ECO_INPUTS := flow/scripts/reports.tcl flow/top/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_incremental.tcl flow/scripts/slew_step.tcl flow/scripts/eco_markers.tcl flow/scripts/write_final.tcl flow/top/corners.tcl \
    $(TOP_SDC_FUNC) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(FAST_LIBS)
TOP_GDS_INPUTS := $(CELL_KLAYOUT_TECH) $(CELL_GDS_FILES)

$(eval $(call top_stamp,$(TOP_STAMP_DIR)/synth.hash,$(TOP_SYNTH_INPUTS),$(STD_LIBS) $(MACRO_LIBS),$(VT_FLAVORS) $(TOP_DONT_USE)))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/floorplan.hash,$(TOP_FLOORPLAN_INPUTS),,))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/pdn.hash,$(TOP_PDN_INPUTS),,))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/place.hash,$(TOP_PLACE_INPUTS),,$(PLACE_DONT_USE)))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/scan.hash,$(TOP_SCAN_INPUTS),,))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/cts.hash,$(TOP_CTS_INPUTS),$(FAST_LIBS),$(PLACE_DONT_USE)))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/route.hash,$(TOP_ROUTE_INPUTS),$(FAST_LIBS),$(PLACE_DONT_USE)))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/eco.hash,$(TOP_ECO_INPUTS),$(FAST_LIBS),$(PLACE_DONT_USE) TOP_ECO_REPAIR=$(TOP_ECO_REPAIR)))
$(eval $(call top_stamp,$(TOP_STAMP_DIR)/gds.hash,$(TOP_GDS_INPUTS),,$(TOP_GDS_ALLOW_EMPTY)))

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
# Synthesis takes only the partition's ports from its slow view, and
# placement its timing, so a new view reruns the top from placement
$(TOP_DIR)/synth.v: $(TOP_STAMP_DIR)/synth.hash $(SYNTH_MERGED_LIB) | $(VIEW_DIR)/reorder_part_slow.lib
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

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb $(VIEW_DIR)/reorder_part_slow.lib $(TOP_STAMP_DIR)/place.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_LOG_DIR)/place.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/place.log; exit 1; }
	@cat $(TOP_DIR)/place/summary.txt

$(TOP_DIR)/scan.odb: $(TOP_DIR)/place.odb $(TOP_STAMP_DIR)/scan.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_LOG_DIR)/scan.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/scan.log; exit 1; }
	@grep '^scan: [0-9]* core' $(TOP_LOG_DIR)/scan.log

$(TOP_DIR)/cts.odb: $(TOP_DIR)/scan.odb $(VIEW_DIR)/reorder_part_fast.lib $(TOP_STAMP_DIR)/cts.hash
	$(TOP_ENV) $(TOP_CORNER_ENV) $(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_LOG_DIR)/cts.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/cts.log; exit 1; }
	@cat $(TOP_DIR)/cts/summary.txt

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(TOP_STAMP_DIR)/route.hash
	$(TOP_ENV) $(TOP_CORNER_ENV) $(TOP_OPENROAD) flow/top/route.tcl > $(TOP_LOG_DIR)/route.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/route.log; exit 1; }
	@cat $(TOP_DIR)/route/summary.txt

# Timing ECO on the routed database, and the final views
$(TOP_DIR)/final.odb: $(TOP_DIR)/route.odb $(TOP_STAMP_DIR)/eco.hash
	$(TOP_ENV) $(TOP_CORNER_ENV) TOP_ECO_REPAIR=$(TOP_ECO_REPAIR) $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_LOG_DIR)/eco.log 2>&1 \
	    || { tail -20 $(TOP_LOG_DIR)/eco.log; exit 1; }
	@cat $(TOP_DIR)/eco/summary.txt

# KLayout finds the LEFs named in its technology file relative to the DEF's
# folder, so the file is written there
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_STAMP_DIR)/gds.hash $(wildcard $(PART_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CELL_KLAYOUT_TECH) \
	    --output $(TOP_DIR)/klayout.lyt --reference-dir $(TOP_DIR) \
	    --lef-files $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS) $(PART_LEF)
	$(if $(wildcard $(PART_GDS)),,@echo "gds-top: $(PART_GDS) is missing, so reorder_part stays an empty cell")
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(TOP_DIR)/final.def -rd in_files="$(CELL_GDS_FILES) $(wildcard $(PART_GDS))" -rd seal_file="" \
	    -rd out_file=$(TOP_DIR)/final.tmp.gds -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOG_DIR)/gds.log 2>&1 || { tail -20 $(TOP_LOG_DIR)/gds.log; exit 1; }
	@if grep -q 'ERROR' $(TOP_LOG_DIR)/gds.log; then grep ERROR $(TOP_LOG_DIR)/gds.log; exit 1; fi
	mv $(TOP_DIR)/final.tmp.gds $@

.PHONY: part-views synth-top floorplan-top pdn-top place-top scan-top cts-top route-top
part-views: $(PART_LEF) $(PART_LIBS)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
scan-top: $(TOP_DIR)/scan.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

synth: synth-top
floorplan: floorplan-top
pdn: pdn-top
place: place-top
