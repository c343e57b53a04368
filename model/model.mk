BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := message pipeline credit
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CFLAGS := -O2 -mcx16

# CREDIT MODEL RUNS
# Each run rewrites constants of the credit model, NAME=VALUE.
CREDIT_RUNS := mixed rogue pages5 dip config1 lower1
# These two did not finish in 5 minutes on 4 threads.
CREDIT_LONG_RUNS := config lower
CREDIT_mixed := MW_START1=1 QUEUE_DEPTH=6 QUEUE_HIGH=4
CREDIT_rogue := BEYOND_CREDIT=true
CREDIT_pages5 := PAGES=5 COVERS=false
CREDIT_dip := CHANNELS=1 PAGES=4 QUEUE_DEPTH=3 QUEUE_HIGH=1 FRAMING=true LINE_ERRORS=true RING=true
CREDIT_config := CONFIG_WRITES=true DRAIN_CHECK=false
CREDIT_config1 := CONFIG_WRITES=true CHANNELS=1 PAGES=4 QUEUE_DEPTH=3 QUEUE_HIGH=1
CREDIT_lower := MW_WRITES=true
CREDIT_lower1 := MW_WRITES=true WORD_TESTED=true CHANNELS=1 PAGES=4 QUEUE_DEPTH=4 QUEUE_HIGH=2

.PHONY: model model-credit-runs model-credit-long
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-credit-runs: $(CREDIT_RUNS:%=$(MODEL_BUILD)/credit-%.log)

model-credit-long: $(CREDIT_LONG_RUNS:%=$(MODEL_BUILD)/credit-%.log)

CREDIT_ALL := $(CREDIT_RUNS) $(CREDIT_LONG_RUNS)

$(CREDIT_ALL:%=$(MODEL_BUILD)/credit-%.m): $(MODEL_BUILD)/credit-%.m: model/credit.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(foreach s,$(CREDIT_$*),-e 's/^\(  $(word 1,$(subst =, ,$(s))):\) [^;]*;/\1 $(word 2,$(subst =, ,$(s)));/') $< > $@
	$(foreach s,$(CREDIT_$*),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));' $@ &&) true

MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%) $(CREDIT_ALL:%=$(MODEL_BUILD)/credit-%)
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

# Scalarset schedules are off for speed, so page names in a credit trace may change from
# step to step.
$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $(if $(filter credit,$*),--scalarset-schedules off) --output $@ $<

$(CREDIT_ALL:%=$(MODEL_BUILD)/credit-%.c): %.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --scalarset-schedules off --output $@ $<

$(MODEL_BINARIES): %: %.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A failed check leaves its trace in the .run file and no log, so the next make runs it again.
$(MODEL_BINARIES:%=%.log): %.log: %
	$< > $@.run 2>&1 || { grep -v '^[[:space:]]*thread' $@.run | tail -40; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
