# Manganite-ROB build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

LEVELS := rob_bank rob_release rob
BUILD := build
SIGNOFF_JOBS ?= 4

.PHONY: all ci test lint bench model signoff-quick signoff signoff-run $(addprefix signoff-level-,$(LEVELS)) early check-floorplan clean help

all: place

help:
	@echo "make test          what CI runs: sign-off of design and bench, mutants, early constraints, bank flow through global placement"
	@echo "make bench         the testbench on the RTL (Verilator, every run)"
	@echo "make model         the Murphi ordering models (outside CI)"
	@echo "make place         every level through placement"
	@echo "make signoff-quick sign-off of lock, design and bench at every level"
	@echo "make final         every level to GDS, partitions first"
	@echo "make revision-b    the release partition and the top of revision B in build/B, from revision A's final databases"
	@echo "make signoff       every level to GDS, the full sign-off run at every level, then the project's own checks,"
	@echo "                   then the same for revision B's release partition and top"

$(BUILD):
	mkdir -p $(BUILD)

# Sign-off of the sources at every level
signoff-quick: | $(BUILD)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level.quick; \
	done

# Every level from a clean checkout to GDS, the full sign-off at every level, and the
# project's own checks, then revision B's release partition and top in the same way. A level's
# sign-off run starts as soon as its GDS exists, so with make -j the partitions' runs overlap the
# top's flow. Each level is run to its end whatever the verdict of another, and the target fails
# if any verdict is not PASS, if a project check misses without its row in signoff/pending, or
# if a check could not run.
# SIGNOFF_RECORD=--record adds each run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff: | $(BUILD)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-revision-b || status=1; \
	mkdir -p $(BUILD)/signoff; \
	echo "make signoff: $$(( $$(date +%s) - start )) s" | tee $(BUILD)/signoff/wall_time.txt; \
	exit $$status

# One level's whole sign-off run. Its verdict is read by signoff-run, so a run that stops
# early (no verdict line) is a miss there, never a pass.
$(addprefix signoff-level-,$(LEVELS)): signoff-level-%: final-% | $(BUILD)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.txt 2>&1 || true
	@tail -1 $(BUILD)/signoff/$*.txt

signoff-run: $(addprefix signoff-level-,$(LEVELS))
	@status=0; \
	for level in $(LEVELS); do \
	  tail -1 $(BUILD)/signoff/$$level.txt | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

# Ordering models
model: | $(BUILD)
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include flow/handoff.mk
include flow/revision_b.mk

# Continuous integration
test ci: | $(BUILD)
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
