# Murphi ordering models, checked with rumur

BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300

RUMUR = rumur --threads $(THREADS) --deadlock-detection off --max-errors 1
CC = cc
CFLAGS = -O2 -mcx16

MODELS = slot_life release_loop

# The slot life model is explored to a depth of 16 edges after power-up,
# because its full state space takes far longer than five minutes.
BOUND_slot_life = --bound 16
BOUND_release_loop =

# Each variant restores one choice of the plan as first written, and must fail.
VARIANTS = \
	slot_life.ANSWER_REGISTER \
	slot_life.LIVE_BIT \
	slot_life.DRAIN_THROUGH_MERGE \
	release_loop.ROW_MERGING_BUFFER \
	release_loop.HOLD_ON_LINK_ERROR \
	release_loop.CHECK_ONLY_WITH_SUCCESSOR

.PHONY: all counterexamples clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

counterexamples: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $(BOUND_$*) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits nonzero on any error and on a timeout, so a run that
# cannot finish fails.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -A3 "State Space Explored" $(BUILD)/$*.log
	tail -1 $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.m
	$(RUMUR) $(BOUND_$(firstword $(subst ., ,$*))) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$*.verifier $(BUILD)/$*.c -lpthread
	! timeout $(LIMIT) $(BUILD)/$*.verifier > $(BUILD)/$*.log 2>&1
	grep -q "error(s) found" $(BUILD)/$*.log
	grep -m1 -A2 "error trace for" $(BUILD)/$*.log | tail -1
	touch $@

$(BUILD)/%.m:
	mkdir -p $(BUILD)
	sed 's/^  $(lastword $(subst ., ,$*)) : true;/  $(lastword $(subst ., ,$*)) : false;/' \
	    $(firstword $(subst ., ,$*)).m > $@
	! cmp -s $@ $(firstword $(subst ., ,$*)).m

clean:
	rm -rf $(BUILD)
