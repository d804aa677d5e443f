# Implementation flow: reorder_part through global placement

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

# ABC reads one merged library. Given several, Yosys merges them with the
# first file's table templates only and ABC loses the other files' cells.
SYNTH_MERGED_LIB := $(LIB_COPY_DIR)/synth_merged.lib
STD_LEFS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, and the weak xp cells crowd the pins
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

CLOCK_PERIOD_PS := 1000

export PLATFORM_DIR PART_DIR THREADS STD_LIBS SYNTH_LIBS SYNTH_MERGED_LIB MACRO_LIBS STD_LEFS TECH_LEF MACRO_LEFS DONT_USE PLACE_DONT_USE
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
PDN_INPUTS := flow/pdn.tcl flow/scripts/platform.tcl
PLACE_INPUTS := flow/place.tcl flow/scripts/platform.tcl flow/scripts/pins.tcl $(PART_SDC) \
    $(PLATFORM_DIR)/setRC.tcl
PLACE_SETTINGS := $(PLACE_DONT_USE)

define stage_stamp
$(STAMP_DIR)/$(1).hash: FORCE | $(STD_LIBS) $(MACRO_LIBS)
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

# Stages
# Yosys keeps ABC's library cache under TMPDIR, so the flow gives it a
# folder of its own rather than the shared /tmp.
$(PART_DIR)/synth.v: $(STAMP_DIR)/synth.hash $(SYNTH_MERGED_LIB)
	@mkdir -p $(LOG_DIR) $(FLOW_BUILD)/tmp
	TMPDIR=$(abspath $(FLOW_BUILD)/tmp) $(YOSYS) -l $(LOG_DIR)/synth.log -c flow/synth.tcl > /dev/null

$(PART_DIR)/floorplan.odb: $(PART_DIR)/synth.v $(STAMP_DIR)/floorplan.hash
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan.log; exit 1; }

$(PART_DIR)/pdn.odb: $(PART_DIR)/floorplan.odb $(STAMP_DIR)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1 || { tail -20 $(LOG_DIR)/pdn.log; exit 1; }

$(PART_DIR)/place.odb: $(PART_DIR)/pdn.odb $(STAMP_DIR)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || { tail -20 $(LOG_DIR)/place.log; exit 1; }

.PHONY: synth-part floorplan-part pdn-part place-part synth floorplan pdn place FORCE
FORCE:

synth-part: $(PART_DIR)/synth.v
floorplan-part: $(PART_DIR)/floorplan.odb
pdn-part: $(PART_DIR)/pdn.odb
place-part: $(PART_DIR)/place.odb

# Every level. The top's makefile adds its own stages to these.
synth: synth-part
floorplan: floorplan-part
pdn: pdn-part
place: place-part
