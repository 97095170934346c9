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
	@echo "make bench         the testbenches on the RTL (Verilator, every run of the top's and the bank's)"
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

# The testbenches on the RTL, every run that sign-off's bench makes at the top and at the bank
BENCH := $(BUILD)/bench
BENCH_RUNS := workload lone_domain latency bank_rate merge inject config collisions reset ordering

bench: | $(BUILD)
	mkdir -p $(BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module rob_tb --Mdir $(BENCH)/obj -o bench -j 4 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
	  models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.v rtl/rob_pkg.sv \
	  $(filter-out %/rob_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/rob_model_pkg.sv tb/rob_tb.sv > $(BENCH)/build.log 2>&1 \
	  || { tail -20 $(BENCH)/build.log; exit 1; }
	status=0; for run in $(addprefix test=,$(BENCH_RUNS)) "test=random +seed=1" "test=random +seed=2"; do \
	  $(BENCH)/obj/bench +$$run +period_ns=0.909 > $(BENCH)/run.log 2>&1 || true; \
	  line=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH)/run.log | tail -1); \
	  echo "$$run: $${line:-no verdict}"; \
	  grep -q '^BENCH PASS' <<< "$$line" || status=1; \
	done; \
	$(MAKE) --no-print-directory bank-bench CHECK_BUILD=$(abspath $(BUILD)) || status=1; \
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
