BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := message pipeline credit
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A failed check leaves its trace in the .run file and no log, so the next make runs it again.
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	$< > $@.run 2>&1 || { grep -v '^[[:space:]]*thread' $@.run | tail -40; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
