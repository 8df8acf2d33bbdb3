# PROTOCOL MODELS

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT_S ?= 300
MODELS := protocol table_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# Deadlock detection is off because a reset can fire in every state. The
# liveness property of each model checks progress instead.
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@timeout $(MODEL_LIMIT_S) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(MODEL_BUILD)/$*.log; echo "model $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -E 'No error found|states,' $(MODEL_BUILD)/$*.log
