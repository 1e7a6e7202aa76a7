# Protocol models (Murphi), checked with rumur outside CI

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := l2_link lookup_pipe

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.check
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only for a clean run, so a failure or a time-out reruns next time.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.check
	@rm -f $@
	timeout 300 $< > $@.run 2>&1 || { tail -40 $@.run; echo "model $*: failed or timed out"; exit 1; }
	@grep -q 'No error found' $@.run || { tail -40 $@.run; echo "model $*: no clean result"; exit 1; }
	@grep -E 'states, .* rules fired' $@.run
	@mv $@.run $@
