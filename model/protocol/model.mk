# Protocol models

MODEL_SOURCE := model/protocol
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_NAMES := l2_messages tag_pipelines

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES)) $(addsuffix .bin,$(MODEL_NAMES)))

# Generate the verifier with its thread count fixed at generation time
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Fail unless the verifier reports no error, so a deadlock or a broken property stops make
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@rm -f $@
	@$< > $@.part 2>&1 || { tail -n 40 $@.part; echo "model: $* FAILED, trace in $@.part"; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 40 $@.part; echo "model: $* FAILED, trace in $@.part"; exit 1; }
	@mv $@.part $@
	@grep -E "states, .* rules fired" $@ | sed 's/^[[:space:]]*/model: $* /'
