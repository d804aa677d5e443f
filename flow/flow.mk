# Implementation flow: reorder_part from RTL to GDS

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

PART := reorder_part
PART_DIR := $(BUILD)/$(PART)
FLOW_BUILD := $(BUILD)/flow
LIB_COPY_DIR := $(FLOW_BUILD)/lib
STAMP_DIR := $(PART_DIR)/stamps
LOG_DIR := $(PART_DIR)/logs

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q

# Sources
PART_JSON := designs/$(PART).json
ifneq ($(wildcard $(PART_JSON)),)
PART_RTL ?= $(shell jq -r '.files[]' $(PART_JSON))
else
PART_RTL ?= $(filter rtl/%_pkg.sv,$(wildcard rtl/*.sv)) \
            $(filter-out rtl/%_pkg.sv rtl/scamper_top.sv,$(wildcard rtl/*.sv))
endif

PART_SDC := constraints/$(PART).func.sdc constraints/$(PART).io.sdc

# Libraries at the slow corner. The first flavour gives the flops, and RVT
# is read for the clock gate that the RTL instantiates.
VT_FLAVORS := LVT SLVT RVT
STD_LIB_NAMES := $(foreach vt,$(VT_FLAVORS), \
    asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
    asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
    asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib)
STD_LIBS := $(addprefix $(LIB_COPY_DIR)/,$(STD_LIB_NAMES))

# Synthesis maps to the first flavour alone, which keeps SLVT under the
# specification's 32% of cells. Placement and repair may use every flavour.
SYNTH_LIBS := $(foreach lib,$(STD_LIBS),$(if $(findstring _$(firstword $(VT_FLAVORS))_SS_,$(lib)),$(lib)))
MACRO_LIBS := $(LIB_COPY_DIR)/fakeregfile_128x64.lib

# Fast corner (FF, 0.77 V, 0 C) for hold, from the clock tree on. The macro
# has one typical view, read at both corners.
FAST_LIBS := $(subst _SS_,_FF_,$(STD_LIBS))

# ABC reads one merged library. Given several, Yosys merges them with the
# first file's table templates only and ABC loses the other files' cells.
SYNTH_MERGED_LIB := $(LIB_COPY_DIR)/synth_merged.lib
STD_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cell layouts for the GDS. The register file has none and stays an empty cell.
CELL_KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_128x64

# DFFHQx4 has no scan twin, and the weak xp cells crowd the pins
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

CLOCK_PERIOD_PS := 1000

export PLATFORM_DIR PART_DIR THREADS STD_LIBS FAST_LIBS SYNTH_LIBS SYNTH_MERGED_LIB MACRO_LIBS STD_LEFS TECH_LEF MACRO_LEFS DONT_USE PLACE_DONT_USE
export CLOCK_PERIOD_PS
export DESIGN := $(PART)
export RTL_FILES := $(PART_RTL)
export SDC_FILES := $(PART_SDC)
export DFF_LIB := $(LIB_COPY_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))_SS_nldm_220123.lib
export TIE_HIGH := TIEHIx1_ASAP7_75t_$(patsubst %VT,%,$(firstword $(VT_FLAVORS))) H
export TIE_LOW := TIELOx1_ASAP7_75t_$(patsubst %VT,%,$(firstword $(VT_FLAVORS))) L
export ABC_DRIVER := BUFx2_ASAP7_75t_$(patsubst %VT,%,$(firstword $(VT_FLAVORS)))
export TAP_CELL := TAPCELL_ASAP7_75t_$(patsubst %VT,%,$(firstword $(VT_FLAVORS)))

# Run-time library copies
$(LIB_COPY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

$(LIB_COPY_DIR)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SYNTH_MERGED_LIB): $(SYNTH_LIBS) flow/scripts/merge_libs.py
	python3 flow/scripts/merge_libs.py $@ $(SYNTH_LIBS)

$(LIB_COPY_DIR)/fakeregfile_128x64.lib: $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib flow/scripts/write_macro_lib.tcl
	tclsh flow/scripts/write_macro_lib.tcl $< $@

# Stage stamps. Each holds a hash of its stage's inputs and settings, and is
# rewritten only when that hash changes, so a fresh checkout over an old build
# reruns only the stages whose inputs differ.
SYNTH_INPUTS := flow/synth.tcl flow/scripts/merge_libs.py $(PART_RTL) $(STD_LIBS) $(MACRO_LIBS)
SYNTH_SETTINGS := $(VT_FLAVORS) $(DONT_USE) $(CLOCK_PERIOD_PS)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scripts/platform.tcl flow/scripts/scan_swap.tcl \
    flow/scripts/pins.tcl $(PART_SDC) $(STD_LEFS) $(MACRO_LEFS) $(TECH_LEF)
PDN_INPUTS := flow/pdn.tcl flow/scripts/strap_offset.tcl flow/scripts/platform.tcl
PLACE_INPUTS := flow/place.tcl flow/scripts/platform.tcl flow/scripts/pins.tcl $(PART_SDC) \
    $(PLATFORM_DIR)/setRC.tcl
PLACE_SETTINGS := $(PLACE_DONT_USE)
SCAN_INPUTS := flow/scan.tcl flow/scripts/scan_common.tcl flow/scripts/platform.tcl
CTS_INPUTS := flow/scripts/reports.tcl flow/cts.tcl flow/scripts/far_sinks.tcl flow/scripts/corners.tcl $(PART_SDC) $(PLATFORM_DIR)/setRC.tcl $(FAST_LIBS)
ROUTE_INPUTS := flow/scripts/reports.tcl flow/scripts/routing_layers.tcl flow/route.tcl flow/scripts/corners.tcl $(PART_SDC) $(PLATFORM_DIR)/setRC.tcl $(FAST_LIBS)
ECO_INPUTS := flow/scripts/reports.tcl flow/scripts/routing_layers.tcl flow/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_incremental.tcl flow/scripts/slew_step.tcl flow/scripts/eco_markers.tcl flow/scripts/write_final.tcl flow/scripts/corners.tcl \
    $(PART_SDC) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(FAST_LIBS)
GDS_INPUTS := $(CELL_KLAYOUT_TECH) $(CELL_GDS_FILES)

define stage_stamp
$(STAMP_DIR)/$(1).hash: FORCE | $(STD_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.list
	@echo '$(3)' >> $$@.list
	@sha1sum < $$@.list | cut -c1-40 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),))
$(eval $(call stage_stamp,pdn,$(PDN_INPUTS),))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS),$(PLACE_SETTINGS)))
$(eval $(call stage_stamp,scan,$(SCAN_INPUTS),))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS),$(PLACE_DONT_USE)))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS),$(PLACE_DONT_USE)))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS),$(PLACE_DONT_USE)))
$(eval $(call stage_stamp,gds,$(GDS_INPUTS),$(GDS_ALLOW_EMPTY)))

# Stages
# Yosys keeps ABC's library cache under TMPDIR, so each run gets a folder of
# its own. It must have a short path: with a long TMPDIR and no TERM, as in
# CI, ABC's output stalled and Yosys waited for good.
YOSYS_TMP = export TMPDIR=$$(mktemp -d /tmp/scamper-yosys.XXXXXX)

$(PART_DIR)/synth.v: $(STAMP_DIR)/synth.hash $(SYNTH_MERGED_LIB)
	@mkdir -p $(LOG_DIR)
	$(YOSYS_TMP) && $(YOSYS) -l $(LOG_DIR)/synth.log -c flow/synth.tcl > /dev/null; \
	    status=$$?; rm -rf $$TMPDIR; exit $$status

$(PART_DIR)/floorplan.odb: $(PART_DIR)/synth.v $(STAMP_DIR)/floorplan.hash
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan.log; exit 1; }

$(PART_DIR)/pdn.odb: $(PART_DIR)/floorplan.odb $(STAMP_DIR)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1 || { tail -20 $(LOG_DIR)/pdn.log; exit 1; }

$(PART_DIR)/place.odb: $(PART_DIR)/pdn.odb $(STAMP_DIR)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || { tail -20 $(LOG_DIR)/place.log; exit 1; }

$(PART_DIR)/scan.odb: $(PART_DIR)/place.odb $(STAMP_DIR)/scan.hash
	$(OPENROAD) flow/scan.tcl > $(LOG_DIR)/scan.log 2>&1 || { tail -20 $(LOG_DIR)/scan.log; exit 1; }
	@grep '^scan:' $(LOG_DIR)/scan.log

$(PART_DIR)/cts.odb: $(PART_DIR)/scan.odb $(STAMP_DIR)/cts.hash | $(FAST_LIBS)
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || { tail -20 $(LOG_DIR)/cts.log; exit 1; }
	@cat $(PART_DIR)/cts/summary.txt

$(PART_DIR)/route.odb: $(PART_DIR)/cts.odb $(STAMP_DIR)/route.hash | $(FAST_LIBS)
	$(OPENROAD) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || { tail -20 $(LOG_DIR)/route.log; exit 1; }
	@cat $(PART_DIR)/route/summary.txt

# Timing ECO on the routed database, and the final views
$(PART_DIR)/final.odb: $(PART_DIR)/route.odb $(STAMP_DIR)/eco.hash | $(FAST_LIBS)
	$(OPENROAD) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || { tail -20 $(LOG_DIR)/eco.log; exit 1; }
	@cat $(PART_DIR)/eco/summary.txt

# KLayout finds the LEFs named in its technology file relative to the DEF's
# folder, so the file is written there
$(PART_DIR)/final.gds: $(PART_DIR)/final.odb $(STAMP_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CELL_KLAYOUT_TECH) \
	    --output $(PART_DIR)/klayout.lyt --reference-dir $(PART_DIR) \
	    --lef-files $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(PART) \
	    -rd in_def=$(PART_DIR)/final.def -rd in_files="$(CELL_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(PART_DIR)/final.tmp.gds -rd tech_file=$(PART_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@if grep -q 'ERROR' $(LOG_DIR)/gds.log; then grep ERROR $(LOG_DIR)/gds.log; exit 1; fi
	mv $(PART_DIR)/final.tmp.gds $@

.PHONY: synth-part floorplan-part pdn-part place-part scan-part cts-part route-part synth floorplan pdn place FORCE
FORCE:

synth-part: $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.odb
pdn-part: $(PART_DIR)/pdn.odb
place-part: $(PART_DIR)/place.odb
scan-part: $(PART_DIR)/scan.odb
cts-part: $(PART_DIR)/cts.odb
route-part: $(PART_DIR)/final.odb $(PART_DIR)/final.gds

# Every level. The top's makefile adds its own stages to these.
synth: synth-part
floorplan: floorplan-part
pdn: pdn-part
place: place-part
