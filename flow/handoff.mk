# Hand-off views of both levels, from their signed-off databases

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SCRIPT := flow/scripts/handoff_views.tcl
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Cell and macro libraries at each corner
HANDOFF_LIBS_slow := $(VIEW_LIBS_slow)
HANDOFF_LIBS_typical := $(VIEW_LIBS_typical)
HANDOFF_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)

# Each level's database folder and the clocks of its timing model (name and
# period in ps, on the port of the same name). In the top, the partitions are
# bound to their own view of the same corner.
HANDOFF_DB_DIR_$(PART) := $(PART_DIR)
HANDOFF_DB_DIR_$(TOP) := $(TOP_DIR)
HANDOFF_CLOCKS_$(PART) := clk 1000
HANDOFF_CLOCKS_$(TOP) := clk 1000 apb_pclk 10000
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval HANDOFF_LIBS_$(PART)_$(corner) := $(HANDOFF_LIBS_$(corner))) \
    $(eval HANDOFF_LIBS_$(TOP)_$(corner) := $(HANDOFF_LIBS_$(corner))))

# The top's Liberty comes from both levels' hand-off netlists and SPEF,
# flat, in plain OpenSTA. The partition's come from its database.
HANDOFF_PARTITIONS := u_part0 u_part1 u_part2 u_part3
HANDOFF_FLAT_NETLISTS := $(HANDOFF_DIR)/$(PART)/$(PART).v $(HANDOFF_DIR)/$(TOP)/$(TOP).v
handoff_flat_spefs = $(foreach instance,$(1),$(instance) $(HANDOFF_DIR)/$(PART)/$(PART).spef)
HANDOFF_FLAT_$(TOP) := FLAT_NETLISTS="$(HANDOFF_FLAT_NETLISTS)" FLAT_SPEFS="$(call handoff_flat_spefs,$(HANDOFF_PARTITIONS))"
HANDOFF_FLAT_INPUTS_$(TOP) := $(HANDOFF_FLAT_NETLISTS) $(HANDOFF_DIR)/$(PART)/$(PART).spef
HANDOFF_LIB_TOOL_$(PART) := $(HANDOFF_OPENROAD)
HANDOFF_LIB_TOOL_$(TOP) := sta -no_init -no_splash -exit

# The models are written at the input transitions that this driver gives,
# as in both levels' constraints
HANDOFF_INPUT_DRIVER := BUFx4_ASAP7_75t_L

# Each mode's clock file with the level's port budgets. The top's shift file
# sets its own budgets.
$(foreach level,$(PART) $(TOP),$(foreach mode,$(HANDOFF_MODES), \
    $(eval HANDOFF_SDC_$(level)_$(mode) := constraints/$(level).$(mode).sdc constraints/$(level).io.sdc)))
HANDOFF_SDC_$(TOP)_shift := constraints/$(TOP).shift.sdc

# Liberty, one corner a session. Each corner after the slow one must come
# out faster than the one before it.
HANDOFF_SLOWER_typical := slow
HANDOFF_SLOWER_fast := typical

define handoff_lib
$(HANDOFF_DIR)/$(1)/logs/$(2)_inputs.sdc: $(HANDOFF_DB_DIR_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
        $(HANDOFF_LIBS_$(1)_$(2)) $(HANDOFF_FLAT_INPUTS_$(1)) $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=$(2) VIEW_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" MODEL_CLOCKS="$(HANDOFF_CLOCKS_$(1))" \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef INPUT_STEP=1 INPUT_DRIVER=$(HANDOFF_INPUT_DRIVER) INPUT_TRANSITIONS=$$@ \
	    $(HANDOFF_FLAT_$(1)) $(HANDOFF_LIB_TOOL_$(1)) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/$(2)_inputs.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2)_inputs.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/$(2)_inputs.log

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(HANDOFF_DB_DIR_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
        $(HANDOFF_LIBS_$(1)_$(2)) $(if $(HANDOFF_SLOWER_$(2)),$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_SLOWER_$(2)).lib) \
        $(HANDOFF_DIR)/$(1)/logs/$(2)_inputs.sdc $(HANDOFF_FLAT_INPUTS_$(1)) $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=$(2) VIEW_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" MODEL_CLOCKS="$(HANDOFF_CLOCKS_$(1))" \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef $(if $(HANDOFF_SLOWER_$(2)),SLOWER_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_SLOWER_$(2)).lib) \
	    INPUT_TRANSITIONS=$(HANDOFF_DIR)/$(1)/logs/$(2)_inputs.sdc \
	    $(HANDOFF_FLAT_$(1)) $(HANDOFF_LIB_TOOL_$(1)) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2).log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/$(2).log

# The early model for hold comes from the same session
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_min.lib: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib
	@test -f $$@ || { echo "handoff: $$@ was not written with $$<"; exit 1; }
endef

# SDC, written from the mode's files and then read back on its own
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(HANDOFF_DB_DIR_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
        $(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_LIBS_$(1)_slow) $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=$(2) VIEW_LIBS="$(HANDOFF_LIBS_$(1)_slow)" SDC_FILES="$(HANDOFF_SDC_$(1)_$(2))" \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2).log; exit 1; }
	$$(HANDOFF_ENV_$(1)) VIEW=$(2) VIEW_LIBS="$(HANDOFF_LIBS_$(1)_slow)" SDC_READBACK=1 \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/$(2)_readback.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2)_readback.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/$(2)_readback.log
endef

# Every view of one level: $(1) is the level, $(2) its short name in the target
define handoff_level
HANDOFF_ENV_$(1) := LEVEL=$(1) LEVEL_DB=$(HANDOFF_DB_DIR_$(1))/final.odb OUT_DIR=$(HANDOFF_DIR)/$(1)
HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
    $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).physical.v $(HANDOFF_DIR)/$(1)/$(1).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner)_min.lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)

$(HANDOFF_DIR)/$(1)/logs:
	mkdir -p $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DB_DIR_$(1))/final.gds $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=gds LEVEL_GDS=$$< \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/gds.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/gds.log

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DB_DIR_$(1))/final.odb $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=lef \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/lef.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/lef.log

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).physical.v &: $(HANDOFF_DB_DIR_$(1))/final.odb $(HANDOFF_SCRIPT) \
        | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=verilog \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/verilog.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/verilog.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/verilog.log

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DB_DIR_$(1))/final.spef $(HANDOFF_DB_DIR_$(1))/final.odb $(EXTRACTION_RULES) \
        $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_ENV_$(1)) VIEW=spef EXTRACTION_RULES=$(EXTRACTION_RULES) LEVEL_SPEF=$$< \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/$(1)/logs/spef.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/spef.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/logs/spef.log

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(mode))))

.PHONY: handoff-$(2)
handoff-$(2): $$(HANDOFF_VIEWS_$(1))
endef

$(eval $(call handoff_level,$(PART),part))
$(eval $(call handoff_level,$(TOP),top))

.PHONY: handoff
handoff: handoff-part handoff-top
