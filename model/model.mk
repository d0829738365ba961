MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := messages pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that needs more than five minutes fails here and is to be cut down.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
