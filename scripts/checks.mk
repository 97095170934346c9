# Scan shift of the placed netlists and the four-state check after reset

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_JOBS ?= 2

.PHONY: scan-shift xcheck scan-shift-bad xcheck-bad

scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --jobs $(CHECK_JOBS)

xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck.py

# Each check must fail on its bad case
scan-shift-bad:
	if python3 $(CHECKS_ROOT)/scripts/scan_shift.py --case $(CHECKS_ROOT)/tests/cases/scan_shift_swapped_links.txt; then \
	  echo "scan_shift.py passed the bad case"; exit 1; fi

xcheck-bad:
	if python3 $(CHECKS_ROOT)/scripts/xcheck.py --case $(CHECKS_ROOT)/tests/cases/xcheck_reset_held_high.sv; then \
	  echo "xcheck.py passed the bad case"; exit 1; fi
