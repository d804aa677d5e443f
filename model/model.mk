# Protocol models (rumur), run outside CI

MODEL_BUILD := $(BUILD)/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off
MODEL_TIMEOUT := 300
MODEL_NAMES := messages merge

.PHONY: model model-messages model-merge model-faults

model: $(addprefix model-,$(MODEL_NAMES))

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on the verifier's own success line, so a crash or time-out fails.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: running (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1; \
	echo "model $*: exit $$rc after $$((end - start)) s, log in $(MODEL_BUILD)/$*.log"; \
	test $$rc -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log

# Planted faults: each variant must stop with the named error.
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	while read -r name fault message; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  variant=$(MODEL_BUILD)/$${name}_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/$$name.m > $$variant.m; \
	  grep -q "^  FAULT: $$fault;" $$variant.m || { echo "$$name fault $$fault: not planted"; status=1; continue; }; \
	  rumur $(MODEL_RUMUR_FLAGS) --quiet --output $$variant.c $$variant.m && \
	  cc $(MODEL_CFLAGS) -o $$variant.bin $$variant.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -qF -- "$$message" $$variant.log; then \
	    echo "$$name fault $$fault: fails as expected ($$message)"; \
	  else \
	    echo "$$name fault $$fault: exit $$rc, expected \"$$message\" (log $$variant.log)"; status=1; \
	  fi; \
	done < model/faults.txt; \
	exit $$status
