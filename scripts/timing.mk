# Flat timing and clock skew across the levels, from each level's sign-off output

TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD ?= $(TIMING_ROOT)/build
TIMING_BANK ?= $(CHECK_BUILD)/signoff/rob_bank
TIMING_RELEASE ?= $(CHECK_BUILD)/signoff/rob_release
TIMING_TOP ?= $(CHECK_BUILD)/signoff/rob
TIMING_INPUTS = --bank $(TIMING_BANK) --release $(TIMING_RELEASE) --top $(TIMING_TOP)
TIMING_CASES := $(TIMING_ROOT)/tests/cases
TIMING_CHECKS := $(TIMING_ROOT)/build/checks

# FLAT_TIMING_OPTIONS and CLOCK_REPORT_OPTIONS take --corners slow,typical,fast and the like.
# The scripts exit 0 on a MISS without --strict, so the targets take their status from the
# pending list's gate (CHECK_GATE in checks.mk).
.PHONY: flat-timing clock-report flat-timing-bad clock-report-bad

flat-timing:
	cd $(TIMING_ROOT) && $(CHECK_GATE) flat-timing sh scripts/flat_timing.tcl $(TIMING_INPUTS) $(FLAT_TIMING_OPTIONS)

clock-report:
	cd $(TIMING_ROOT) && $(CHECK_GATE) clock-report sh scripts/clock_report.tcl $(TIMING_INPUTS) $(CLOCK_REPORT_OPTIONS)

# Each script must fail on its bad case, for the reason that the case plants

# The release partition's SPEF with one net renamed, read at one mode and corner
FLAT_BAD := $(TIMING_CHECKS)/flat_timing/bad_case

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/release/layout $(FLAT_BAD)/release/parasitics
	ln -s $(abspath $(TIMING_RELEASE))/layout/final.v $(FLAT_BAD)/release/layout/final.v
	sed -f $(TIMING_CASES)/flat_timing_renamed_net.sed $(TIMING_RELEASE)/parasitics/SS.spef > $(FLAT_BAD)/release/parasitics/SS.spef
	cd $(TIMING_ROOT) && if sh scripts/flat_timing.tcl $(TIMING_INPUTS) --release $(FLAT_BAD)/release \
	  --out $(FLAT_BAD)/out --modes func --corners slow > $(FLAT_BAD)/run.log 2>&1; then \
	  echo "flat_timing.tcl passed the bad case"; exit 1; fi
	grep -E "FAIL: .*(does not read cleanly|carry no parasitics)" $(FLAT_BAD)/run.log

# Bank 1 made 30% slower in the flat design, which must show as a boundary miss under --strict
CLOCK_BAD := $(TIMING_CHECKS)/clock/bad_case

clock-report-bad:
	rm -rf $(CLOCK_BAD)
	mkdir -p $(CLOCK_BAD)
	cd $(TIMING_ROOT) && if sh scripts/clock_report.tcl $(TIMING_INPUTS) --out $(CLOCK_BAD) --corners slow --strict \
	  --extra $(TIMING_CASES)/clock_report_late_bank.tcl > $(CLOCK_BAD)/run.log 2>&1; then \
	  echo "clock_report.tcl passed the bad case"; exit 1; fi
	if grep "FAIL:" $(CLOCK_BAD)/run.log; then echo "clock_report.tcl could not run the bad case"; exit 1; fi
	grep -E "^MISS: (top to u_bank1|u_bank1 to)" $(CLOCK_BAD)/run.log
