# Physical flow of the three levels through placement, and of the bank through routing

ifndef ROB_ROOT
ROB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
ROB_BUILD ?= $(ROB_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

OPENROAD ?= openroad
KLAYOUT ?= klayout
SCRIPTS := $(ROB_ROOT)/flow/scripts
LEVELS := rob_bank rob_release rob
PARTITIONS := rob_bank rob_release

# Constraints per level
SDC_rob_bank ?= $(ROB_ROOT)/constraints/rob_bank.sdc
SDC_rob_release ?= $(ROB_ROOT)/constraints/rob_release.sdc
SDC_rob ?= $(ROB_ROOT)/constraints/rob.sdc

# Synthesis settings that the platform overwrites, so they go on make's command line
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_CORES := 4

RTL := $(sort $(wildcard $(ROB_ROOT)/rtl/*.sv))
SHARED_TCL := $(SCRIPTS)/setup.tcl $(SCRIPTS)/sizes.tcl
OPTIONAL_SCAN := $(wildcard $(SCRIPTS)/scan_swap.tcl)
OPTIONAL_STITCH := $(wildcard $(SCRIPTS)/scan_stitch.tcl)

.PHONY: place FORCE
FORCE:

# Partitions first: the top's floorplan needs their views
place: $(addprefix place-,$(LEVELS))

# A stage is redone when the content of its inputs changes, not their dates. Each stage
# depends on a stamp that holds the hashes of its inputs and the settings named in the rule;
# the stamp file is rewritten, and so made newer, only when that text changes.
# $(call stamp_rule,stamp,input files,settings)
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# Partition instances in the top's netlist lose their parameters
STRIP_PARAMETERS = perl -0pi -e 's/\b(rob_bank|rob_release) \#\(.*?\n  \) (u_\w+) \(/$$1 $$2 (/gs'

# Environment of every OpenROAD stage of a level
stage_env = ROB_LEVEL=$(1) ROB_WORK=$(ROB_BUILD)/$(1) ROB_SDC=$(SDC_$(1)) \
  ROB_ROOT=$(ROB_ROOT) ROB_BUILD=$(ROB_BUILD) FLOW_HOME=$(FLOW_HOME)

# $(call run_stage,level,script,log)
run_stage = mkdir -p $(ROB_BUILD)/$(1)/logs && cd $(ROB_BUILD)/$(1) && $(stage_env) $(OPENROAD) -no_init -exit \
  $(SCRIPTS)/$(2).tcl > $(ROB_BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(ROB_BUILD)/$(1)/logs/$(3).log; exit 1; }

define level_rules

# Synthesis through ORFS. The top has no macros of its own, and its partitions are black
# boxes without views yet, so it stops at the netlist instead of loading it into a database.
# Yosys writes the black boxes with their parameters, which OpenSTA cannot read, so they
# are dropped from the top's netlist.
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/synth,$(RTL) $(ROB_ROOT)/flow/$(1)/config.mk $(SDC_$(1)),$(SYNTH_DONT_USE))

$(ROB_BUILD)/$(1)/1_synth.v: $(ROB_BUILD)/$(1)/stamps/synth
	@mkdir -p $(ROB_BUILD)/$(1)/logs
	rm -rf $(ROB_BUILD)/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROB_ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(ROB_BUILD)/$(1)/orfs FLOW_VARIANT=base \
	  ROB_ROOT=$(ROB_ROOT) ROB_SDC=$(SDC_$(1)) NUM_CORES=$(SYNTH_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  $(if $(filter rob,$(1)),$(ROB_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v,synth) \
	  > $(ROB_BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(ROB_BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(ROB_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	$(if $(filter rob,$(1)),$$(STRIP_PARAMETERS) $$@)
	cp $(ROB_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(ROB_BUILD)/$(1)/synth_stat.txt

synth-$(1): $(ROB_BUILD)/$(1)/1_synth.v

# Floorplan: outline, macros, pins and taps
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/floorplan,$(ROB_BUILD)/$(1)/1_synth.v $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/floorplan_$(1).tcl $(if $(filter rob,$(1)),$(ABSTRACTS)),)

$(ROB_BUILD)/$(1)/2_floorplan.odb: $(ROB_BUILD)/$(1)/stamps/floorplan
	$(call run_stage,$(1),floorplan_$(1),2_floorplan)

floorplan-$(1): $(ROB_BUILD)/$(1)/2_floorplan.odb

# Power grid
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/pdn,$(ROB_BUILD)/$(1)/2_floorplan.odb $(SHARED_TCL) $(SCRIPTS)/pdn.tcl,)

$(ROB_BUILD)/$(1)/3_pdn.odb: $(ROB_BUILD)/$(1)/stamps/pdn
	$(call run_stage,$(1),pdn,3_pdn)

pdn-$(1): $(ROB_BUILD)/$(1)/3_pdn.odb

# Scan flip-flops
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/scan,$(ROB_BUILD)/$(1)/3_pdn.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/scan.tcl $(OPTIONAL_SCAN),)

$(ROB_BUILD)/$(1)/4_scan.odb: $(ROB_BUILD)/$(1)/stamps/scan
	$(call run_stage,$(1),scan,4_scan)

scan-$(1): $(ROB_BUILD)/$(1)/4_scan.odb

# Timing-driven global placement and scan stitching
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/global_place,$(ROB_BUILD)/$(1)/4_scan.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/global_place.tcl $(OPTIONAL_STITCH),)

$(ROB_BUILD)/$(1)/gpl.odb: $(ROB_BUILD)/$(1)/stamps/global_place
	$(call run_stage,$(1),global_place,5_1_global_place)

global-place-$(1): $(ROB_BUILD)/$(1)/gpl.odb

# Repair, legalization, reports and the layout picture
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/place,$(ROB_BUILD)/$(1)/gpl.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/place.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/image.py,)

$(ROB_BUILD)/$(1)/5_place.odb: $(ROB_BUILD)/$(1)/stamps/place
	$(call run_stage,$(1),place,5_2_place)
	cd $(ROB_BUILD)/$(1) && FLOW_HOME=$(FLOW_HOME) ROB_BUILD=$(ROB_BUILD) $(KLAYOUT) -zz \
	  -rd layout=$(ROB_BUILD)/$(1)/5_place.def -rd level=$(1) \
	  -rd image=$(ROB_ROOT)/runs/$(1)_place.png -r $(SCRIPTS)/image.py

place-$(1): $(ROB_BUILD)/$(1)/5_place.odb

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) global-place-$(1) place-$(1)
endef

# Views of a placed partition for the top: abstract LEF and a slow-corner Liberty model
define partition_rules
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/abstract,$(ROB_BUILD)/$(1)/5_place.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/abstract.tcl,)

$(ROB_BUILD)/$(1)/$(1).lef $(ROB_BUILD)/$(1)/$(1)_slow.lib &: $(ROB_BUILD)/$(1)/stamps/abstract
	$(call run_stage,$(1),abstract,abstract)

abstract-$(1): $(ROB_BUILD)/$(1)/$(1).lef

.PHONY: abstract-$(1)
endef

ABSTRACTS := $(foreach p,$(PARTITIONS),$(ROB_BUILD)/$(p)/$(p).lef $(ROB_BUILD)/$(p)/$(p)_slow.lib)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# Clock tree, global route and detailed route, so far for the bank only
ROUTED_LEVELS := rob_bank
ROUTE_TCL := $(SHARED_TCL) $(SCRIPTS)/corners.tcl $(SCRIPTS)/stage_report.tcl

define route_rules
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/cts,$(ROB_BUILD)/$(1)/5_place.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/cts.tcl,)

$(ROB_BUILD)/$(1)/6_cts.odb: $(ROB_BUILD)/$(1)/stamps/cts
	$(call run_stage,$(1),cts,6_cts)

cts-$(1): $(ROB_BUILD)/$(1)/6_cts.odb

$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/groute,$(ROB_BUILD)/$(1)/6_cts.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/global_route.tcl,)

$(ROB_BUILD)/$(1)/7_groute.odb: $(ROB_BUILD)/$(1)/stamps/groute
	$(call run_stage,$(1),global_route,7_groute)

groute-$(1): $(ROB_BUILD)/$(1)/7_groute.odb

$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/route,$(ROB_BUILD)/$(1)/7_groute.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/detail_route.tcl,)

$(ROB_BUILD)/$(1)/8_route.odb: $(ROB_BUILD)/$(1)/stamps/route
	$(call run_stage,$(1),detail_route,8_route)

route-$(1): $(ROB_BUILD)/$(1)/8_route.odb

.PHONY: cts-$(1) groute-$(1) route-$(1)
endef

$(foreach level,$(ROUTED_LEVELS),$(eval $(call route_rules,$(level))))
