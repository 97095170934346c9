# Manganite-ROB build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

LEVELS := rob_bank rob_release rob
BUILD := build
SIGNOFF_JOBS ?= 4

.PHONY: all ci test lint bench model signoff-quick early check-floorplan clean help

all: place

help:
	@echo "make test          what CI runs: sign-off of design and bench, mutants, early constraints, bank flow through global placement"
	@echo "make bench         the testbench on the RTL (Verilator, every run)"
	@echo "make model         the Murphi ordering models (outside CI)"
	@echo "make place         every level through placement"
	@echo "make signoff-quick sign-off of lock, design and bench at every level"

$(BUILD):
	mkdir -p $(BUILD)

# Sign-off of the sources at every level
signoff-quick: | $(BUILD)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level.quick; \
	done

# Ordering models
model: | $(BUILD)
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

include flow/flow.mk
include scripts/checks.mk

# Continuous integration
test ci: | $(BUILD)
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
