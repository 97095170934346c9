# Hand-off views of every level from its final database, under build/handoff/REVISION/LEVEL

# REVISION selects the folder. Revision B's databases can come from a build folder of their
# own (ROB_BUILD) while HANDOFF_ROOT keeps both revisions side by side for check-pins.
REVISION ?= A
HANDOFF_ROOT ?= $(ROB_BUILD)/handoff
HANDOFF := $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
THREADS_handoff := 1
VIEW_SS := slow
VIEW_TT := typical
VIEW_FF := fast

.PHONY: handoff check-pins check-abstract check-abstract-cases $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))

# $(call run_handoff,level,script,log,environment)
run_handoff = mkdir -p $(HANDOFF_WORK)/$(1) && cd $(HANDOFF_WORK)/$(1) && $(call stage_env,$(1),handoff) $(4) \
  $(OPENROAD) -no_init -exit $(SCRIPTS)/$(2).tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
  || { tail -30 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }

# Partitions hand off the views that the top was built against
define partition_handoff
$(HANDOFF)/$(1)/$(1).lef: $(ROB_BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(c).lib: $(ROB_BUILD)/$(1)/$(1)_$(VIEW_$(c)).lib
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

# The monitor's keep-out in um, as the top's floorplan places it in both revisions
KEEPOUT_BOX := $(shell echo 'source $(SCRIPTS)/sizes.tcl; puts "$$keepout_x $$keepout_y \
  [expr { $$keepout_x + $$keepout_size }] [expr { $$keepout_y + $$keepout_size }]"' | tclsh)
LEF_KEEPOUT := python3 $(ROB_ROOT)/scripts/lef_keepout.py

# The top is handed off as a hard macro, since the chip carries eight copies of it. views.tcl
# writes its LEF and Liberty one corner a session, each in a folder of its own, because every
# session writes abstract.sdc beside the database. The LEF that write_abstract_lef bloats covers
# the whole outline on every layer, so the keep-out is cut out of it for the chip's monitor.
define top_view
$(HANDOFF)/rob/rob_$(1).lib $(if $(filter SS,$(1)),$(HANDOFF)/rob/rob.lef) &: $(ROB_BUILD)/rob/final.odb \
    $(ROB_BUILD)/rob/final.spef $(SDC_rob) $(SHARED_TCL) $(SCRIPTS)/views.tcl $(ROB_ROOT)/scripts/lef_keepout.py $(VIEWS_rob)
	mkdir -p $(HANDOFF_WORK)/rob/views_$(1) $(HANDOFF)/rob
	ln -sf $(ROB_BUILD)/rob/final.odb $(ROB_BUILD)/rob/final.spef $(HANDOFF_WORK)/rob/views_$(1)/
	$(call run_handoff,rob,views,views_$(1),ROB_WORK=$(HANDOFF_WORK)/rob/views_$(1) ROB_LIB_CORNER=$(1))
	cp $(HANDOFF_WORK)/rob/views_$(1)/rob_$(VIEW_$(1)).lib $(HANDOFF)/rob/rob_$(1).lib
	$(if $(filter SS,$(1)),$(LEF_KEEPOUT) cut $(HANDOFF_WORK)/rob/views_$(1)/rob.lef --box $(KEEPOUT_BOX) --out $(HANDOFF)/rob/rob.lef)
	$(if $(filter SS,$(1)),$(LEF_KEEPOUT) check $(HANDOFF)/rob/rob.lef --box $(KEEPOUT_BOX) || { rm -f $(HANDOFF)/rob/rob.lef; exit 1; })
endef

# Files of a level's hand-off, from its folder
handoff_files = $(1).gds $(1).v $(1).lef $(1)_pins.csv $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib $(1)_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(1)_$(m).sdc $(foreach c,$(HANDOFF_CORNERS),timing/$(m)_$(c).rpt))

define level_handoff
$(HANDOFF)/$(1)/$(1).gds: $(ROB_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(ROB_BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# ASAP7 has one set of extraction rules, so the parasitics are the same at every corner
$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(c).spef: $(ROB_BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF)/$(1)/$(1)_pins.csv: $(ROB_BUILD)/$(1)/final.odb $(SCRIPTS)/pin_table.tcl
	@mkdir -p $$(@D)
	$(call run_handoff,$(1),pin_table,pins,ROB_PIN_TABLE=$$@)

$(foreach m,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1)_$(m).sdc: $(ROB_BUILD)/$(1)/final.odb $(ROB_BUILD)/$(1)/final.spef $(SDC_$(1)) $(SHARED_TCL) \
    $(SCRIPTS)/handoff_sdc.tcl $(VIEWS_$(1))
	@mkdir -p $$(@D)
	$(call run_handoff,$(1),handoff_sdc,sdc_$(m),ROB_MODE=$(m) ROB_HANDOFF_SDC=$$@)
)

# Timing of the handed-off netlist, parasitics and constraints, with the partitions' hand-off Liberty at the top
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/timing/$(m)_$(c).rpt: $(addprefix $(HANDOFF)/$(1)/,$(1).v $(1)_$(c).spef $(1)_$(m).sdc) \
    $(SCRIPTS)/handoff_timing.tcl $(if $(filter rob,$(1)),$(foreach p,$(PARTITIONS),$(HANDOFF)/$(p)/$(p)_$(c).lib))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	cd $(HANDOFF_WORK)/$(1) && ROB_LEVEL=$(1) ROB_HANDOFF=$(HANDOFF)/$(1) ROB_HANDOFF_ROOT=$(HANDOFF) ROB_MODE=$(m) \
	  ROB_LIB_CORNER=$(c) FLOW_HOME=$(FLOW_HOME) ROB_TIMING_REPORT=$$@ $(STA) -no_init -exit $(SCRIPTS)/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/$(1)/timing_$(m)_$(c).log 2>&1 || { rm -f $$@; tail -30 $(HANDOFF_WORK)/$(1)/timing_$(m)_$(c).log; exit 1; }
))

# Every file with its sha256, and the commit of the scripts that built it
$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1)))
	cd $(HANDOFF)/$(1) && { \
	  echo "# $(1), revision $(REVISION), from $(ROB_BUILD)/$(1)"; \
	  echo "# commit $$$$(git -C $(ROB_ROOT) rev-parse HEAD)"; \
	  git -C $(ROB_ROOT) status --porcelain --untracked-files=no | sed 's/^/# local change: /'; \
	  sha256sum $(call handoff_files,$(1)); \
	} > $$@.new && mv $$@.new $$@

handoff-$(1): final-$(1) $(HANDOFF)/$(1)/manifest.txt
endef

STA ?= sta

$(foreach partition,$(PARTITIONS),$(eval $(call partition_handoff,$(partition))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner))))
$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level))))

# Revision B's pins against revision A's, at the levels whose floorplan revision B changes
check-pins:
	status=0; for level in rob_release rob; do \
	  python3 $(ROB_ROOT)/scripts/check_pins.py $(HANDOFF_ROOT)/A/$$level/$${level}_pins.csv \
	    $(HANDOFF_ROOT)/B/$$level/$${level}_pins.csv || status=1; \
	done; exit $$status

# The keep-out in both revisions' top abstracts
check-abstract:
	$(LEF_KEEPOUT) check $(HANDOFF_ROOT)/A/rob/rob.lef --box $(KEEPOUT_BOX)
	$(LEF_KEEPOUT) check $(HANDOFF_ROOT)/B/rob/rob.lef --box $(KEEPOUT_BOX)

# The check must miss (status 1) on the bloated abstract that write_abstract_lef writes, and pass
# the same abstract once the keep-out is cut out of it
check-abstract-cases:
	status=0; $(LEF_KEEPOUT) check $(ROB_ROOT)/tests/cases/abstract_top_bloated.lef --box $(KEEPOUT_BOX) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lef_keepout.py gave status $$status on the bloated abstract, not a miss"; exit 1; fi
	mkdir -p $(ROB_BUILD)/checks
	$(LEF_KEEPOUT) cut $(ROB_ROOT)/tests/cases/abstract_top_bloated.lef --box $(KEEPOUT_BOX) --out $(ROB_BUILD)/checks/abstract_top_cut.lef
	$(LEF_KEEPOUT) check $(ROB_BUILD)/checks/abstract_top_cut.lef --box $(KEEPOUT_BOX)
