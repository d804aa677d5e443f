# Formal equivalence of the surviving mutants against the RTL

MUTANT_DIR := $(BUILD)/checks/mutants
MUTANT_FORMAL := formal/mutants
MUTANT_PATCHES := tests/cases/mutants

# Each proof runs on its own core or two, so -j2 keeps the target within four cores
MUTANT_PROOFS := tile_shift_hold clear_sync_stage trail_gap_open end_gate_clock fresh_last_port \
    fresh_last_spacing fresh_last_merge fresh_last_read march_element_reset

MUTANT_CONTROL_SOURCES := rtl/scamper_pkg.sv rtl/sync_2ff.sv rtl/scamper_control.sv
MUTANT_PARTITION_SOURCES := rtl/scamper_pkg.sv rtl/clock_gate.sv rtl/sram_2p_wrap.sv rtl/mbist_march.sv \
    rtl/reorder_link.sv rtl/reorder_prim.sv rtl/reorder_table.sv rtl/reorder_read.sv rtl/reorder_buffer.sv \
    rtl/reorder_part.sv
MUTANT_MERGE_SOURCES := rtl/scamper_pkg.sv rtl/clock_gate.sv rtl/output_fifo.sv rtl/inorder_merge.sv
MUTANT_READ_SOURCES := rtl/scamper_pkg.sv rtl/clock_gate.sv rtl/reorder_table.sv rtl/reorder_read.sv
MUTANT_TOP_SOURCES := rtl/scamper_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/sram_2p_wrap.sv rtl/mbist_march.sv \
    rtl/reorder_link.sv rtl/reorder_prim.sv rtl/reorder_table.sv rtl/reorder_read.sv rtl/reorder_buffer.sv \
    rtl/reorder_part.sv rtl/reset_sync.sv rtl/reset_control.sv rtl/scamper_control.sv rtl/batch_splitter.sv \
    rtl/state_fifo.sv rtl/output_fifo.sv rtl/inorder_merge.sv rtl/scamper_top.sv

MUTANT_MACRO_BOX := $(MUTANT_FORMAL)/macro_box.sv
MUTANT_GATE_BOX := $(MUTANT_FORMAL)/icg_box.sv
MUTANT_GATE_MODEL := $(MUTANT_FORMAL)/icg_model.sv

# Per proof: the mutant's patch, the unit, its sources, the wrapper with the
# assumptions, the miter options and the expected result
tile_shift_hold_PATCH := tile_shift_hold
tile_shift_hold_UNIT := scamper_control
tile_shift_hold_SOURCES := $(MUTANT_CONTROL_SOURCES)
tile_shift_hold_WRAPPER := $(MUTANT_FORMAL)/control_check.sv
tile_shift_hold_OPTIONS := MITER_DEFINES=APB_PHASES
tile_shift_hold_EXPECT := proved

clear_sync_stage_PATCH := clear_sync_stage
clear_sync_stage_UNIT := scamper_control
clear_sync_stage_SOURCES := $(MUTANT_CONTROL_SOURCES)
clear_sync_stage_WRAPPER := $(MUTANT_FORMAL)/control_check.sv
clear_sync_stage_EXPECT := proved

trail_gap_open_PATCH := trail_gap_open
trail_gap_open_UNIT := scamper_top
trail_gap_open_SOURCES := $(MUTANT_TOP_SOURCES)
trail_gap_open_WRAPPER := $(MUTANT_FORMAL)/trail_gap_open.sv
trail_gap_open_OPTIONS := MITER_MODELS=$(MUTANT_GATE_MODEL) MITER_BOXES=$(MUTANT_MACRO_BOX)
trail_gap_open_EXPECT := proved

end_gate_clock_PATCH := end_gate_clock
end_gate_clock_UNIT := reorder_part
end_gate_clock_SOURCES := $(MUTANT_PARTITION_SOURCES)
end_gate_clock_WRAPPER := $(MUTANT_FORMAL)/partition_check.sv
end_gate_clock_OPTIONS := MITER_BOXES="$(MUTANT_MACRO_BOX) $(MUTANT_GATE_BOX)" MITER_SAME_STATE=1 MITER_DEFINES=TABLE_INVARIANTS
end_gate_clock_EXPECT := proved

fresh_last_port_PATCH := fresh_last
fresh_last_port_UNIT := reorder_part
fresh_last_port_SOURCES := $(MUTANT_PARTITION_SOURCES)
fresh_last_port_WRAPPER := $(MUTANT_FORMAL)/partition_check.sv
fresh_last_port_OPTIONS := MITER_BOXES="$(MUTANT_MACRO_BOX) $(MUTANT_GATE_BOX)"
fresh_last_port_EXPECT := not-equivalent

# The merge's side of the in-context proof: its read spacing, and that it
# reads last_pair only with rd_en. Neither has a mutant.
fresh_last_spacing_UNIT := inorder_merge
fresh_last_spacing_SOURCES := $(MUTANT_MERGE_SOURCES)
fresh_last_spacing_WRAPPER := $(MUTANT_FORMAL)/merge_spacing.sv
fresh_last_spacing_OPTIONS := MITER_BOXES=$(MUTANT_GATE_BOX)
fresh_last_spacing_CLAIM := property
fresh_last_spacing_EXPECT := proved

fresh_last_merge_UNIT := inorder_merge
fresh_last_merge_SOURCES := $(MUTANT_MERGE_SOURCES)
fresh_last_merge_GATE := $(CURDIR)
fresh_last_merge_WRAPPER := $(MUTANT_FORMAL)/merge_last_pair.sv
fresh_last_merge_OPTIONS := MITER_BOXES=$(MUTANT_GATE_BOX) MITER_SAME_STATE=1
fresh_last_merge_EXPECT := proved

fresh_last_read_PATCH := fresh_last
fresh_last_read_UNIT := read_side
fresh_last_read_SOURCES := $(MUTANT_READ_SOURCES)
fresh_last_read_WRAPPER := $(MUTANT_FORMAL)/fresh_last_read.sv
fresh_last_read_OPTIONS := MITER_MODELS=$(MUTANT_FORMAL)/read_side.sv MITER_BOXES=$(MUTANT_GATE_BOX) MITER_SAME_STATE=1 \
    MITER_DIVERGING='^u_read\.last_pair$$'
fresh_last_read_EXPECT := proved

march_element_reset_PATCH := march_element_reset
march_element_reset_UNIT := mbist_march
march_element_reset_SOURCES := rtl/mbist_march.sv
march_element_reset_WRAPPER := $(MUTANT_FORMAL)/march_element_reset.sv
march_element_reset_EXPECT := proved

# Fault check of the target itself: the drawn mutant with the start's reload
# of the element removed, which a March after reset shows
march_element_kept_PATCH := march_element_kept
march_element_kept_UNIT := mbist_march
march_element_kept_SOURCES := rtl/mbist_march.sv
march_element_kept_WRAPPER := $(MUTANT_FORMAL)/march_element_reset.sv
march_element_kept_SBY := march_element_reset
march_element_kept_EXPECT := not-equivalent

# Longest first, so that -j2 finishes sooner
MUTANT_ORDER := end_gate_clock fresh_last_merge trail_gap_open fresh_last_port fresh_last_read tile_shift_hold \
    clear_sync_stage march_element_reset fresh_last_spacing
MUTANT_RESULTS := $(foreach proof,$(filter $(MUTANT_PROOFS),$(MUTANT_ORDER)) $(filter-out $(MUTANT_ORDER),$(MUTANT_PROOFS)),\
    $(MUTANT_DIR)/$(proof)/result)

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-force

# The patched copy, the miter and the proof. Every failure leaves a result
# line, so that one broken proof does not hide the others.
$(MUTANT_DIR)/%/result: mutant-proofs-force
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	sby=$(or $($*_SBY),$*); \
	gate=$(if $($*_PATCH),$(abspath $(@D))/gate,$($*_GATE)); \
	if [ -z "$($*_UNIT)" ] || [ -z "$($*_EXPECT)" ]; then \
	  echo "error (no settings for $* in $(MUTANT_FORMAL)/mutants.mk)" > $@; \
	elif [ -n "$($*_PATCH)" ] && ! { mkdir -p $(@D)/gate && cp -r rtl $(@D)/gate/rtl && \
	    patch --batch --forward -p1 -d $(@D)/gate < $(MUTANT_PATCHES)/$($*_PATCH).patch > $(@D)/patch.log 2>&1; }; then \
	  echo "error (patch does not apply, see $(@D)/patch.log)" > $@; \
	elif [ -n "$($*_PATCH)" ] && grep -qi 'offset\|fuzz' $(@D)/patch.log; then \
	  echo "error (patch applies only with an offset or fuzz, see $(@D)/patch.log)" > $@; \
	elif ! env MITER_UNIT=$($*_UNIT) MITER_SOURCES="$($*_SOURCES)" MITER_GOLD=$(CURDIR) MITER_GATE=$$gate \
	    MITER_WRAPPER=$(abspath $($*_WRAPPER)) MITER_OUT=$(abspath $(@D))/miter.il $($*_OPTIONS) \
	    yosys -q -l $(@D)/miter.log -y $(MUTANT_FORMAL)/miter.py > $(@D)/miter.out 2>&1; then \
	  echo "error (miter not built, see $(@D)/miter.log)" > $@; \
	else \
	  cp $(MUTANT_FORMAL)/$$sby.sby $(@D)/$*.sby; \
	  limit=$$(awk '$$1 == "timeout" { print $$2 + 120 }' $(@D)/$*.sby); \
	  (cd $(@D) && timeout $${limit:-60} sby -f $*.sby > sby.log 2>&1); \
	  python3 $(MUTANT_FORMAL)/verdict.py $(@D)/$*.sby $(@D)/sby.log $(@D) $($*_CLAIM) > $@ || \
	    echo "error (verdict not read, see $(@D)/sby.log)" > $@; \
	fi; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds

# One line a proof with its verdict against the expected one, then the total.
# Only the expected verdict passes: an undecided proof or an error is a miss.
define mutant_summary
	@status=0; \
	for proof in $(1); do \
	  result=$$(cat $(MUTANT_DIR)/$$proof/result 2>/dev/null); \
	  seconds=$$(cat $(MUTANT_DIR)/$$proof/seconds 2>/dev/null); \
	  case "$$result" in \
	    "proved equivalent" | "property proved") got=proved ;; \
	    "not equivalent ("*) got=not-equivalent ;; \
	    "undecided ("*) got=undecided ;; \
	    *) got=error ;; \
	  esac; \
	  want=$$(printf '%s\n' $(foreach proof,$(1),$(proof)=$($(proof)_EXPECT)) | sed -n "s/^$$proof=//p"); \
	  if [ -n "$$want" ] && [ "$$got" = "$$want" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%s: %-20s %-4s expected %-15s %5s s  %s\n' $(2) $$proof $$verdict "$${want:-nothing}" "$${seconds:-?}" "$${result:-no result}"; \
	done; \
	if [ $$status = 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL"; fi; \
	exit $$status
endef

mutant-proofs: $(MUTANT_RESULTS)
	$(call mutant_summary,$(MUTANT_PROOFS),mutant-proofs)

mutant-proofs-fault: $(MUTANT_DIR)/march_element_kept/result
	$(call mutant_summary,march_element_kept,mutant-proofs-fault)
