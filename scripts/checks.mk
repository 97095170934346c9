# Project checks: scan shift, four-state check after reset, layout checks and the sign-off set

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_JOBS ?= 2
CHECK_BUILD ?= $(CHECKS_ROOT)/build
CHECK_REVISION ?= A
CHECK_PENDING ?= $(CHECKS_ROOT)/signoff/pending
CASES := $(CHECKS_ROOT)/tests/cases

# A check's MISS fails unless the pending list holds a row under its own key (revision B's
# keys end in -b). A check that cannot run always fails.
CHECK_GATE = python3 $(CHECKS_ROOT)/scripts/pending.py --pending $(CHECK_PENDING) --revision $(CHECK_REVISION)

.PHONY: scan-shift scan-shift-cts scan-shift-final xcheck layout-check ir-cells ir-partitions signoff-checks
.PHONY: scan-shift-bad scan-shift-cts-bad scan-shift-final-bad xcheck-bad layout-check-bad ir-cells-bad ir-partitions-bad
.PHONY: congestion-image-bad check-pins-cases pending-cases top-settings top-settings-bad
.PHONY: bench-upset-bad bank-bench bank-bench-bad

scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --build $(CHECK_BUILD) --jobs $(CHECK_JOBS)

scan-shift-cts:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --stage cts --build $(CHECK_BUILD) --jobs $(CHECK_JOBS)

scan-shift-final:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --stage final --build $(CHECK_BUILD) --jobs $(CHECK_JOBS)

xcheck:
	python3 $(CHECKS_ROOT)/scripts/xcheck.py

# Drop at the top's own cells in the top's sign-off IR run
ir-cells:
	$(CHECK_GATE) ir-cells python3 $(CHECKS_ROOT)/scripts/ir_cells.py --ir $(CHECK_BUILD)/signoff/rob/ir

layout-check:
	python3 $(CHECKS_ROOT)/scripts/check_final.py --steps layout --build $(CHECK_BUILD) \
	  --revision $(CHECK_REVISION) --pending $(CHECK_PENDING) --summary $(CHECKS_ROOT)/build/checks/layout/summary.txt

# Layout, scan shift, four-state, timing and IR checks in that order, in one table in
# build/checks/summary.txt. The target fails on a MISS without its pending row and on a check
# that could not run.
signoff-checks:
	python3 $(CHECKS_ROOT)/scripts/check_final.py --build $(CHECK_BUILD) --revision $(CHECK_REVISION) \
	  --pending $(CHECK_PENDING)

# Each check must fail on its bad cases. The scan shift check has two: links exchanged in the
# netlist, and positions exchanged in the chain list only, which shifts with the listed length.
# $(call scan_case,stage,case file)
define scan_case
	status=0; python3 $(CHECKS_ROOT)/scripts/scan_shift.py --stage $(1) --build $(CHECK_BUILD) --case $(CASES)/$(2) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan_shift.py gave status $$status on $(2), not a miss"; exit 1; fi
endef

scan-shift-bad:
	$(call scan_case,place,scan_shift_swapped_links.txt)
	$(call scan_case,place,scan_shift_listed_order.txt)

scan-shift-cts-bad:
	$(call scan_case,cts,scan_shift_swapped_links.txt)
	$(call scan_case,cts,scan_shift_listed_order.txt)

scan-shift-final-bad:
	$(call scan_case,final,scan_shift_swapped_links.txt)
	$(call scan_case,final,scan_shift_listed_order.txt)

ir-cells-bad:
	status=0; python3 $(CHECKS_ROOT)/scripts/ir_cells.py --ir $(CASES)/ir_cells_hot_cell || status=$$?; \
	if [ $$status -ne 1 ]; then echo "ir_cells.py gave status $$status on the bad case, not a miss"; exit 1; fi

# The IR cell check's MISS on the hot cell, which fails without a row under its own key. The
# case's pending list holds revision B's row and a colon row, neither of which may hold
# revision A's miss, and the other list holds revision A's row only. A check that cannot run
# fails even with its row.
PENDING_CASE := $(CASES)/ir_cells_unlisted_miss
# $(call pending_case,revision,pending list,build,status)
define pending_case
	status=0; python3 $(CHECKS_ROOT)/scripts/check_final.py --steps ir-cells --build $(3) --revision $(1) \
	  --pending $(PENDING_CASE)/$(2) --out $(CHECKS_ROOT)/build/checks/pending_cases || status=$$?; \
	if [ $$status -ne $(4) ]; then echo "check_final.py gave status $$status in revision $(1) with $(2), not $(4)"; exit 1; fi
endef

pending-cases:
	$(call pending_case,A,pending_without_row,$(PENDING_CASE),1)
	$(call pending_case,A,pending_with_row,$(PENDING_CASE),0)
	$(call pending_case,B,pending_with_row,$(PENDING_CASE),1)
	$(call pending_case,B,pending_without_row,$(PENDING_CASE),0)
	$(call pending_case,A,pending_with_row,$(PENDING_CASE)/no_build,2)
	status=0; output=$$($(MAKE) --no-print-directory ir-cells CHECK_BUILD=$(PENDING_CASE) \
	  CHECK_PENDING=$(PENDING_CASE)/pending_without_row 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ] || ! grep -q '^pending: the MISS has no row' <<< "$$output"; then \
	  echo "make ir-cells did not fail the MISS without its row"; exit 1; fi
	$(MAKE) --no-print-directory ir-cells CHECK_BUILD=$(PENDING_CASE) CHECK_PENDING=$(PENDING_CASE)/pending_with_row
	if python3 $(CHECKS_ROOT)/scripts/pending.py --pending $(PENDING_CASE)/pending_with_row flat-timing \
	  echo "flat timing: MISS"; then \
	  echo "the gate passed a MISS of status 0, as flat_timing.tcl gives without --strict"; exit 1; fi

# The congestion map stops on a report entry that it cannot read. The report is read ahead of
# the layout, so the case needs no build.
congestion-image-bad:
	status=0; output=$$(FLOW_HOME=$(FLOW_HOME) ROB_BUILD=$(CHECK_BUILD) $(KLAYOUT) -zz -rd layout=none -rd summary=none \
	  -rd report=$(CASES)/groute_congestion_no_box.rpt -rd run=none -rd image=none \
	  -r $(CHECKS_ROOT)/flow/scripts/congestion_image.py 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ] || ! grep -q 'no overflow or box in the entry' <<< "$$output"; then \
	  echo "congestion_image.py did not stop on the entry without a box"; exit 1; fi

xcheck-bad:
	if python3 $(CHECKS_ROOT)/scripts/xcheck.py --case $(CASES)/xcheck_reset_held_high.sv; then \
	  echo "xcheck.py passed the bad case"; exit 1; fi

# The bench's inject run on a tag decoder that also calls an all-ones syndrome corrected. It must
# fail on the TAG_CORRECTED read (register 004). The build is long, so CI leaves this case to
# sign-off's mutant run at rob_bank, whose mutant 103 is the same change.
BENCH_BAD := $(CHECK_BUILD)/checks/bench_upset_bad
BENCH_BAD_RTL = $(filter-out %/rob_pkg.sv %/rob_secded_15_10_decode.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))

bench-upset-bad:
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)
	sed -f $(CASES)/tag_decode_corrected_high.sed $(CHECKS_ROOT)/rtl/rob_secded_15_10_decode.sv \
	  > $(BENCH_BAD)/rob_secded_15_10_decode.sv
	if cmp -s $(CHECKS_ROOT)/rtl/rob_secded_15_10_decode.sv $(BENCH_BAD)/rob_secded_15_10_decode.sv; then \
	  echo "tag_decode_corrected_high.sed changed nothing in the decoder"; exit 1; fi
	cd $(CHECKS_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT --top-module rob_tb --Mdir $(BENCH_BAD)/obj -o bench -j $(CHECK_JOBS) \
	  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.v rtl/rob_pkg.sv \
	  $(BENCH_BAD)/rob_secded_15_10_decode.sv $(BENCH_BAD_RTL) tb/rob_model_pkg.sv tb/rob_tb.sv \
	  > $(BENCH_BAD)/build.log 2>&1
	cd $(CHECKS_ROOT) && $(BENCH_BAD)/obj/bench +test=inject +period_ns=0.909 > $(BENCH_BAD)/run.log 2>&1 || true
	if grep -q "^BENCH PASS" $(BENCH_BAD)/run.log; then \
	  echo "the inject run passed the bad decoder"; exit 1; fi
	grep "BENCH FAIL .*answer to register 004 reads" $(BENCH_BAD)/run.log

# The bank-level bench, on the RTL and on a copy of rob_bank.sv whose read request register is set
# by reset. That copy must fail on a read return that no request asked for, which the top's
# outputs cannot show because the release partition loads rd_data only for its own reads.
BANK_BENCH := $(CHECK_BUILD)/checks/bank_bench
BANK_BENCH_RTL = $(filter-out %/rob_bank.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/rob_bank*.sv \
  $(CHECKS_ROOT)/rtl/rob_secded_22_16_*.sv $(CHECKS_ROOT)/rtl/rob_secded_15_10_*.sv))) \
  $(CHECKS_ROOT)/rtl/rob_sram_128x64.sv $(CHECKS_ROOT)/rtl/rob_clock_gate.sv

# $(call bank_bench_run,folder,rob_bank source)
define bank_bench_run
	mkdir -p $(1)
	cd $(CHECKS_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT --top-module rob_bank_tb --Mdir $(1)/obj -o bench -j $(CHECK_JOBS) \
	  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.v \
	  rtl/rob_pkg.sv $(2) $(BANK_BENCH_RTL) tb/rob_bank_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	cd $(CHECKS_ROOT) && $(1)/obj/bench +test=read_return +period_ns=0.909 > $(1)/run.log 2>&1 || true
endef

bank-bench:
	rm -rf $(BANK_BENCH)/rtl
	$(call bank_bench_run,$(BANK_BENCH)/rtl,$(CHECKS_ROOT)/rtl/rob_bank.sv)
	@line=$$(grep -E "^BENCH (PASS|FAIL)" $(BANK_BENCH)/rtl/run.log | tail -1); echo "bank bench: $${line:-no verdict}"; \
	grep -q "^BENCH PASS" <<< "$$line"

bank-bench-bad:
	rm -rf $(BANK_BENCH)/bad
	mkdir -p $(BANK_BENCH)/bad
	patch -s -o $(BANK_BENCH)/bad/rob_bank.sv $(CHECKS_ROOT)/rtl/rob_bank.sv < $(CASES)/bank_read_valid_reset_high.patch
	if cmp -s $(CHECKS_ROOT)/rtl/rob_bank.sv $(BANK_BENCH)/bad/rob_bank.sv; then \
	  echo "bank_read_valid_reset_high.patch changed nothing in the bank"; exit 1; fi
	$(call bank_bench_run,$(BANK_BENCH)/bad,$(BANK_BENCH)/bad/rob_bank.sv)
	if grep -q "^BENCH PASS" $(BANK_BENCH)/bad/run.log; then \
	  echo "the bank bench passed the bank whose reset sets the read request"; exit 1; fi
	grep "^BENCH FAIL .*rd_data" $(BANK_BENCH)/bad/run.log

# A layout check passes its bad case only with a miss (status 1), since status 2 means it could not read the case
define layout_case
	status=0; python3 $(CHECKS_ROOT)/scripts/check_floorplan.py --only $(1) $(CASES)/$(2) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check $(1) gave status $$status on $(2), not a miss"; exit 1; fi
endef

layout-check-bad:
	$(call layout_case,utilization,layout_bank_over_target.def)
	$(call layout_case,slvt,layout_bank_over_target.def)
	$(call layout_case,revision-b,layout_release_revision_b.def)
	$(call layout_case,channels,layout_top_wide_channel.json)
	$(call layout_case,channels,layout_top_channel_cells.json)
	$(call layout_case,keep-out,layout_top_keepout_wiring.def)
	$(call layout_case,pins,floorplan_bank_bad.json)
	$(call layout_case,layers,floorplan_bank_bad.json)

# The top's floorplan settings, read from the flow's Tcl without a layout. Each bad case is a
# file of overrides sourced after top_sizes.tcl and must give a miss (status 1) of its check.
top-settings:
	python3 $(CHECKS_ROOT)/scripts/check_top_settings.py

# $(call top_settings_case,check,override file)
define top_settings_case
	status=0; output=$$(python3 $(CHECKS_ROOT)/scripts/check_top_settings.py --overrides $(CASES)/$(2) 2>&1) \
	  || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ] || ! grep -q '^MISS $(1) ' <<< "$$output"; then \
	  echo "check_top_settings.py gave status $$status on $(2), not a $(1) miss"; exit 1; fi
endef

top-settings-bad:
	$(call top_settings_case,keep-out,top_settings_keepout_moved.tcl)
	$(call top_settings_case,channels,top_settings_wide_channel.tcl)
	$(call top_settings_case,pins,top_settings_eng2_east.tcl)
	status=0; python3 $(CHECKS_ROOT)/scripts/check_top_settings.py --overrides $(CASES)/top_settings_unset.tcl \
	  || status=$$?; \
	if [ $$status -ne 2 ]; then echo "check_top_settings.py gave status $$status on settings it cannot read, not 2"; exit 1; fi

# Revision B's pin check passes the good revision B, as a table and as a DEF. It must fail the
# moved pins with a miss (status 1) on exactly the planted pins, and a table it cannot read with
# status 2.
check-pins-cases:
	python3 $(CHECKS_ROOT)/scripts/check_pins.py $(CASES)/pins_top_A.csv $(CASES)/pins_top_B.csv
	python3 $(CHECKS_ROOT)/scripts/check_pins.py $(CASES)/pins_top_A.csv $(CASES)/pins_top_B.def
	status=0; output=$$(python3 $(CHECKS_ROOT)/scripts/check_pins.py $(CASES)/pins_top_A.csv \
	  $(CASES)/pins_top_B_moved.csv 2>&1) || status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "check_pins.py gave status $$status on the moved pins, not a miss"; exit 1; fi; \
	for row in '^eng2_valid +south +x y ' '^egr_valid +east +order from south ' '^tok_ready +east +order from south '; do \
	  grep -Eq "$$row" <<< "$$output" || { echo "check_pins.py did not list $$row"; exit 1; }; \
	done; \
	grep -q '^FAIL rob: 4 pin differences$$' <<< "$$output" || { echo "check_pins.py listed more than the planted pins"; exit 1; }
	status=0; python3 $(CHECKS_ROOT)/scripts/check_pins.py $(CASES)/pins_top_A.csv $(CASES)/pins_top_B_unreadable.csv \
	  || status=$$?; \
	if [ $$status -ne 2 ]; then echo "check_pins.py gave status $$status on the unreadable table, not 2"; exit 1; fi

# The top's drop at the partitions' supply pins, with each partition's power from its own sign-off
# run spread over the vias that reach its pins
ir-partitions:
	$(CHECK_GATE) ir-partitions python3 $(CHECKS_ROOT)/scripts/ir_partitions.py $(CHECK_BUILD)/rob/final.odb \
	  --signoff $(CHECK_BUILD)/signoff

ir-partitions-bad:
	status=0; python3 $(CHECKS_ROOT)/scripts/ir_partitions.py $(CASES)/ir_partitions_thin_grid.json \
	  --power $(CASES)/ir_partitions_power.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "ir_partitions.py gave status $$status on the thin grid, not a miss"; exit 1; fi
