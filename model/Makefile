BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --set-capacity 268435456 --deadlock-detection stuttering
CC ?= gcc
CFLAGS = -O2 -mcx16

MODELS = arbiter_messages arbiter_pipeline

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run past the limit or with any error fails, and its log is kept beside the target
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $@.run 2>&1 || true
	grep -q "No error found" $@.run || { grep -v "explored in\|constraints proved" $@.run | tail -40; exit 1; }
	grep -v "explored in\|constraints proved" $@.run > $@
	rm $@.run
	grep "states, " $@

clean:
	rm -rf $(BUILD)
