# Revision B: the release partition and the top again, narrowed by the strip along the east edge

REVISION_B_BUILD ?= $(ROB_BUILD)/B
REVISION_A_BUILD ?= $(ROB_ROOT)/build

# Revision A's database that the floorplans take their outline, partitions, keep-out and pins from.
# Revision B follows revision A's sign-off, so this is the final database.
REVISION_A_DATABASE ?= final.odb

ifeq ($(REVISION),B)

# Frozen inputs: revision A's netlists, the bank's databases and views, and the routing copy of the
# bank abstract, which fits revision B too since the banks keep their places. The top's floorplan
# waits for every bank file, since the top's scan stitching reads the bank's chain list.
BANK_FILES := final.odb final.def final.v final.spef final.gds rob_bank.lef scan_chains.txt \
  $(foreach c,$(VIEW_CORNERS),rob_bank_$(c).lib reports/insertion_$(c).txt)
FROZEN := $(ROB_BUILD)/rob_release/1_synth.v $(ROB_BUILD)/rob/1_synth.v $(ROB_BUILD)/rob/rob_bank.route.lef \
  $(addprefix $(ROB_BUILD)/rob_bank/,$(BANK_FILES))

$(FROZEN): $(ROB_BUILD)/%: $(REVISION_A_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

final-rob_bank views-rob_bank: $(addprefix $(ROB_BUILD)/rob_bank/,$(BANK_FILES))

.PHONY: final-rob_bank views-rob_bank

# Floorplans, and the pins against revision A's: pin tables of both databases, compared by
# scripts/check_pins.py. A floorplan whose pins differ is removed.
# $(call pin_check,level)
pin_check = mkdir -p $(ROB_BUILD)/$(1)/pins/A $(ROB_BUILD)/$(1)/pins/B \
  && ln -sf $(REVISION_A_BUILD)/$(1)/$(REVISION_A_DATABASE) $(ROB_BUILD)/$(1)/pins/A/final.odb \
  && ln -sf $(ROB_BUILD)/$(1)/2_floorplan.odb $(ROB_BUILD)/$(1)/pins/B/final.odb \
  && for revision in A B; do \
    cd $(ROB_BUILD)/$(1)/pins/$$$$revision && ROB_WORK=$$$$PWD ROB_PIN_TABLE=$$$$PWD/$(1)_pins.csv \
      $(OPENROAD) -no_init -exit $(SCRIPTS)/pin_table.tcl > pin_table.log 2>&1 \
      || { tail -20 pin_table.log; rm -f $(ROB_BUILD)/$(1)/2_floorplan.odb; exit 1; }; \
  done \
  && python3 $(ROB_ROOT)/scripts/check_pins.py $(ROB_BUILD)/$(1)/pins/A/$(1)_pins.csv \
    $(ROB_BUILD)/$(1)/pins/B/$(1)_pins.csv | tee $(ROB_BUILD)/$(1)/pins/check.txt \
  || { rm -f $(ROB_BUILD)/$(1)/2_floorplan.odb; exit 1; }

define revision_b_front
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/floorplan,$(ROB_BUILD)/$(1)/1_synth.v $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/floorplan_$(1)_b.tcl $(SCRIPTS)/revision_b.tcl $(REVISION_A_BUILD)/$(1)/$(REVISION_A_DATABASE) $(if $(filter rob,$(1)),$(ROB_BUILD)/rob/rob_bank.route.lef $(ABSTRACTS) $(addprefix $(ROB_BUILD)/rob_bank/,$(BANK_FILES))),)

$(ROB_BUILD)/$(1)/2_floorplan.odb: export ROB_REVISION_A_DB = $(REVISION_A_BUILD)/$(1)/$(REVISION_A_DATABASE)
$(ROB_BUILD)/$(1)/2_floorplan.odb: $(ROB_BUILD)/$(1)/stamps/floorplan
	@mkdir -p $(IMAGES)
	$(call run_stage,$(1),floorplan_$(1)_b,2_floorplan)
	$(call pin_check,$(1))

synth-$(1): $(ROB_BUILD)/$(1)/1_synth.v
floorplan-$(1): $(ROB_BUILD)/$(1)/2_floorplan.odb

.PHONY: synth-$(1) floorplan-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call revision_b_front,$(level))))

else

# From revision A's build: revision A's final databases and pin tables first, then revision B in
# its own build folder, its hand-off beside revision A's, and the pin check of both
.PHONY: revision-b signoff-revision-b signoff-run-b signoff-checks-b

revision-b: final-rob_bank views-rob_bank final-rob_release final-rob \
    $(HANDOFF_ROOT)/A/rob_release/rob_release_pins.csv $(HANDOFF_ROOT)/A/rob/rob_pins.csv
	$(MAKE) --no-print-directory REVISION=B ROB_BUILD=$(REVISION_B_BUILD) REVISION_A_BUILD=$(ROB_BUILD) \
	  HANDOFF_ROOT=$(HANDOFF_ROOT) final-rob_release views-rob_release final-rob handoff-rob_release handoff-rob
	$(MAKE) --no-print-directory HANDOFF_ROOT=$(HANDOFF_ROOT) check-pins check-abstract

# Sign-off of revision B's release partition and top, each run to its end like revision A's.
# Their folders sit in revision B's build, beside a link to revision A's bank run, where the
# project's checks look for them.
SIGNOFF_B := rob_release rob

$(addprefix signoff-level-b-,$(SIGNOFF_B)): signoff-level-b-%: revision-b
	@mkdir -p $(REVISION_B_BUILD)/signoff
	ln -sfn $(abspath $(ROB_BUILD))/signoff/rob_bank $(REVISION_B_BUILD)/signoff/rob_bank
	signoff run signoff/$*_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(REVISION_B_BUILD)/signoff/$* \
	  > $(REVISION_B_BUILD)/signoff/$*.txt 2>&1 || true
	@tail -1 $(REVISION_B_BUILD)/signoff/$*.txt

signoff-run-b: $(addprefix signoff-level-b-,$(SIGNOFF_B))
	@status=0; \
	for level in $(SIGNOFF_B); do \
	  tail -1 $(REVISION_B_BUILD)/signoff/$$level.txt | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

signoff-checks-b:
	python3 $(ROB_ROOT)/scripts/check_final.py --build $(REVISION_B_BUILD) --revision B \
	  --pending $(CHECK_PENDING) --out $(REVISION_B_BUILD)/checks

signoff-revision-b:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-b || status=1; \
	$(MAKE) --no-print-directory signoff-checks-b || status=1; \
	exit $$status

endif
