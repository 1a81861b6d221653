BUILD := $(abspath ../build/model)
THREADS := 2
TIMEOUT := 300
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuck

models := ownership pipeline

# each variant puts back one rule the models found wrong, and must fail with its message
variants := ownership-NEXT_BEFORE_FREE ownership-FIRST_HELD pipeline-WRITE_BEFORE_READ pipeline-ACCEPTED_MASK
message.NEXT_BEFORE_FREE := link table read after the block went back to the free list
message.FIRST_HELD := status entry belongs to another fragment
message.WRITE_BEFORE_READ := tag port read and write in one cycle
message.ACCEPTED_MASK := pointer differs from the accepted header

all: $(models:%=$(BUILD)/%.log) $(variants:%=$(BUILD)/%.log)

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

$(BUILD):
	mkdir -p $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# model runs
$(models:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(TIMEOUT) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	! grep 'hit 0 times' $@.run
	mv $@.run $@
	grep -E 'states,|cover' $@

# variants, expected to fail
$(BUILD)/ownership-%.m: ownership.m | $(BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $@
	grep -q '^  $* : false;' $@

$(BUILD)/pipeline-%.m: pipeline.m | $(BUILD)
	sed 's/^  $* : true;/  $* : false;/' $< > $@
	grep -q '^  $* : false;' $@

$(variants:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%.verifier
	! timeout $(TIMEOUT) $< > $@.run 2>&1
	grep -q '$(message.$(lastword $(subst -, ,$*)))' $@.run
	mv $@.run $@
	grep -E 'failed|states,' $@

clean:
	rm -rf $(BUILD)
