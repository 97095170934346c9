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

# Revision B (REVISION=B, with a build folder of its own) builds only the release partition and
# the top, from revision A's netlists, bank and databases (flow/revision_b.mk)
REVISION ?= A
FLOW_LEVELS := $(if $(filter B,$(REVISION)),rob_release rob,$(LEVELS))

# Layout pictures name the flow's commit. Revision B keeps its own in its build folder.
FLOW_COMMIT := $(or $(shell git -C $(ROB_ROOT) rev-parse --short HEAD 2>/dev/null),unknown)
IMAGES ?= $(if $(filter B,$(REVISION)),$(ROB_BUILD)/images,$(ROB_ROOT)/runs)

# Constraints per level
SDC_rob_bank ?= $(ROB_ROOT)/constraints/rob_bank.sdc
SDC_rob_release ?= $(ROB_ROOT)/constraints/rob_release.sdc
SDC_rob ?= $(ROB_ROOT)/constraints/rob.sdc

# Synthesis settings that the platform overwrites, so they go on make's command line
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_CORES := 4

# RTL per level: a partition's synthesis is redone only when its own sources change
RTL := $(sort $(wildcard $(ROB_ROOT)/rtl/*.sv))
RTL_COMMON := rob_pkg.sv rob_clock_gate.sv rob_sram_128x64.sv
RTL_rob_bank := $(addprefix $(ROB_ROOT)/rtl/,$(RTL_COMMON) rob_bank.sv rob_bank_queue.sv \
  rob_secded_15_10_decode.sv rob_secded_15_10_encode.sv rob_secded_22_16_encode.sv)
RTL_rob_release := $(addprefix $(ROB_ROOT)/rtl/,$(RTL_COMMON) \
  $(notdir $(wildcard $(ROB_ROOT)/rtl/rob_release*.sv)) rob_secded_22_16_decode.sv \
  rob_secded_14_9_decode.sv rob_secded_14_9_encode.sv)
RTL_rob := $(RTL)
SHARED_TCL := $(SCRIPTS)/setup.tcl $(SCRIPTS)/sizes.tcl

# The top's stages after its floorplan time the partitions through their views, so each of
# them is redone when a view changes
VIEWS_rob = $(ABSTRACTS)
OPTIONAL_SCAN := $(wildcard $(SCRIPTS)/scan_swap.tcl)
OPTIONAL_STITCH := $(wildcard $(SCRIPTS)/scan_stitch.tcl)

.PHONY: place FORCE
FORCE:

# Partitions first: the top's floorplan needs their views
place: $(addprefix place-,$(FLOW_LEVELS))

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
  ROB_ROOT=$(ROB_ROOT) ROB_BUILD=$(ROB_BUILD) FLOW_HOME=$(FLOW_HOME) \
  ROB_THREADS=$(or $(THREADS_$(2)_$(1)),$(THREADS_$(2)),4) \
  ROB_ROUTE_ITERATIONS=$(ECO_ITERATIONS) ROB_DR_ITERATIONS=$(or $(ROUTE_ITERATIONS_$(1)),64) \
  ROB_ECO_REROUTE_ALL=$(or $(ECO_REROUTE_ALL_$(1)),0) ROB_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ROB_ECO_SLEW_SHARE=$(ECO_SLEW_SHARE_$(1))

# $(call run_stage,level,script,log)
run_stage = mkdir -p $(ROB_BUILD)/$(1)/logs && cd $(ROB_BUILD)/$(1) && $(stage_env) $(OPENROAD) -no_init -exit \
  $(SCRIPTS)/$(2).tcl > $(ROB_BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(ROB_BUILD)/$(1)/logs/$(3).log; exit 1; }

# $(call run_view,partition,library corner,view corner)
run_view = mkdir -p $(ROB_BUILD)/$(1)/logs && cd $(ROB_BUILD)/$(1) && $(call stage_env,$(1),views) ROB_LIB_CORNER=$(2) \
  $(OPENROAD) -no_init -exit $(SCRIPTS)/views.tcl > $(ROB_BUILD)/$(1)/logs/views_$(3).log 2>&1 \
  || { tail -30 $(ROB_BUILD)/$(1)/logs/views_$(3).log; exit 1; }

define front_rules

# Synthesis through ORFS. The top has no macros of its own, and its partitions are black
# boxes without views yet, so it stops at the netlist instead of loading it into a database.
# Yosys writes the black boxes with their parameters, which OpenSTA cannot read, so they
# are dropped from the top's netlist.
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/synth,$(RTL_$(1)) $(ROB_ROOT)/flow/$(1)/config.mk $(SDC_$(1)),$(SYNTH_DONT_USE))

$(ROB_BUILD)/$(1)/1_synth.v: $(ROB_BUILD)/$(1)/stamps/synth
	@mkdir -p $(ROB_BUILD)/$(1)/logs
	rm -rf $(ROB_BUILD)/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROB_ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(ROB_BUILD)/$(1)/orfs FLOW_VARIANT=base \
	  ROB_ROOT=$(ROB_ROOT) ROB_SDC=$(SDC_$(1)) NUM_CORES=$(SYNTH_CORES) ROB_RTL_FILES='$(RTL_$(1))' \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  $(if $(filter rob,$(1)),$(ROB_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v,synth) \
	  > $(ROB_BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(ROB_BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(ROB_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	$(if $(filter rob,$(1)),$$(STRIP_PARAMETERS) $$@)
	cp $(ROB_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(ROB_BUILD)/$(1)/synth_stat.txt

synth-$(1): $(ROB_BUILD)/$(1)/1_synth.v

# Floorplan: outline, macros, pins and taps
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/floorplan,$(ROB_BUILD)/$(1)/1_synth.v $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/floorplan_$(1).tcl $(if $(filter rob,$(1)),$(SCRIPTS)/top_sizes.tcl $(ABSTRACTS) $(ROB_BUILD)/rob_bank/final.def),)

$(ROB_BUILD)/$(1)/2_floorplan.odb: $(ROB_BUILD)/$(1)/stamps/floorplan
	$(call run_stage,$(1),floorplan_$(1),2_floorplan)

floorplan-$(1): $(ROB_BUILD)/$(1)/2_floorplan.odb

.PHONY: synth-$(1) floorplan-$(1)
endef

define level_rules

# Power grid
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/pdn,$(ROB_BUILD)/$(1)/2_floorplan.odb $(SHARED_TCL) $(SCRIPTS)/pdn.tcl $(VIEWS_$(1)),)

$(ROB_BUILD)/$(1)/3_pdn.odb: $(ROB_BUILD)/$(1)/stamps/pdn
	$(call run_stage,$(1),pdn,3_pdn)

pdn-$(1): $(ROB_BUILD)/$(1)/3_pdn.odb

# Scan flip-flops
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/scan,$(ROB_BUILD)/$(1)/3_pdn.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/scan.tcl $(OPTIONAL_SCAN) $(VIEWS_$(1)),)

$(ROB_BUILD)/$(1)/4_scan.odb: $(ROB_BUILD)/$(1)/stamps/scan
	$(call run_stage,$(1),scan,4_scan)

scan-$(1): $(ROB_BUILD)/$(1)/4_scan.odb

# Timing-driven global placement and scan stitching
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/global_place,$(ROB_BUILD)/$(1)/4_scan.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/global_place.tcl $(if $(filter rob,$(1)),$(SCRIPTS)/split_read_merge.tcl $(SCRIPTS)/mouth_density.tcl) $(OPTIONAL_STITCH) $(VIEWS_$(1)),)

$(ROB_BUILD)/$(1)/gpl.odb: $(ROB_BUILD)/$(1)/stamps/global_place
	$(call run_stage,$(1),global_place,5_1_global_place)

global-place-$(1): $(ROB_BUILD)/$(1)/gpl.odb

# Repair, legalization, reports and the layout picture
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/place,$(ROB_BUILD)/$(1)/gpl.odb $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/place.tcl $(if $(filter rob,$(1)),$(SCRIPTS)/place_top.tcl) $(SCRIPTS)/report.tcl $(SCRIPTS)/image.py $(VIEWS_$(1)),)

$(ROB_BUILD)/$(1)/5_place.odb: $(ROB_BUILD)/$(1)/stamps/place
	$(call run_stage,$(1),place,5_2_place)
	cd $(ROB_BUILD)/$(1) && FLOW_HOME=$(FLOW_HOME) ROB_BUILD=$(ROB_BUILD) $(KLAYOUT) -zz \
	  -rd layout=$(ROB_BUILD)/$(1)/5_place.def -rd level=$(1) -rd run="flow at $(FLOW_COMMIT)" \
	  -rd image=$(IMAGES)/$(1)_place.png -r $(SCRIPTS)/image.py

place-$(1): $(ROB_BUILD)/$(1)/5_place.odb

.PHONY: pdn-$(1) scan-$(1) global-place-$(1) place-$(1)
endef

# Hand-off views of a routed partition, one corner a session: LEF, Liberty at three corners
VIEW_CORNERS := slow fast typical
define partition_rules
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/views,$(ROB_BUILD)/$(1)/final.odb $(ROB_BUILD)/$(1)/final.spef $(SDC_$(1)) $(SHARED_TCL) $(SCRIPTS)/views.tcl,)

$(ROB_BUILD)/$(1)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(ROB_BUILD)/$(1)/$(1)_$(c).lib $(ROB_BUILD)/$(1)/reports/insertion_$(c).txt) &: $(ROB_BUILD)/$(1)/stamps/views
	$(call run_view,$(1),SS,slow)
	$(call run_view,$(1),FF,fast)
	$(call run_view,$(1),TT,typical)

views-$(1): $(ROB_BUILD)/$(1)/$(1).lef

.PHONY: views-$(1)
endef

ABSTRACTS := $(foreach p,$(PARTITIONS),$(ROB_BUILD)/$(p)/$(p).lef $(foreach c,$(VIEW_CORNERS),$(ROB_BUILD)/$(p)/$(p)_$(c).lib))

ifneq ($(REVISION),B)
$(foreach level,$(LEVELS),$(eval $(call front_rules,$(level))))
endif
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach partition,$(filter $(FLOW_LEVELS),$(PARTITIONS)),$(eval $(call partition_rules,$(partition))))

# Clock tree, global route, detailed route, ECO, final database and GDS at every level.
# Each stage's thread count is pinned, since a run repeats exactly only at a fixed count.
ROUTE_TCL := $(SHARED_TCL) $(SCRIPTS)/corners.tcl $(SCRIPTS)/stage_report.tcl
THREADS_cts := 4
THREADS_global_route := 4
THREADS_detail_route := 8
THREADS_eco := 8
THREADS_final := 4

# The top routes alone, after both partitions
THREADS_detail_route_rob := 12

# The top's global route keeps its overflow, and has a script of its own
GROUTE_SCRIPT_rob_bank := global_route
GROUTE_SCRIPT_rob_release := global_route
GROUTE_SCRIPT_rob := global_route_top

# The ECO's repairs are routed for a bounded number of iterations
ECO_ITERATIONS := 20

# Detailed route stops after this many iterations. At the bank the last dozen violations at the
# tag SRAM's edges stood from about the 30th of 64 iterations on, and the run took hours, so the
# bank stops at 30. With the tag SRAM clear of the M5 straps (2e2dbc5) it came out clean after
# 23 iterations (runs/bank_route.rst).
ROUTE_ITERATIONS_rob_bank := 30

# The top routes on the cut-line budget's floorplan with no overflow in its first global route,
# so its detailed route runs to the router's own limit of 64 iterations like the release
# partition's. On the first resize it never converged and stopped after twelve.

# At the release partition the incremental route of the repairing ECO's hold and slew buffers
# left 318 to 328 violations; routing every signal net again from the repair's global route came
# out clean in seven iterations (runs/release_route.rst), so the release ECO does that. The top's
# ECO swapped threshold voltages only while its route did not converge; on the cut-line budget's
# floorplan its route came out clean after eight iterations, and sign-off read 393 slew pins on
# the west banks' write data and 21 engine data inputs missing hold at FF (flow of 343947c), which
# need new cells.
ECO_SCRIPT_rob_bank := eco
ECO_SCRIPT_rob_release := eco
ECO_SCRIPT_rob := eco
# Revision B's release partition runs that ECO through eco_b.tcl, which sources eco.tcl, so its
# stage reads both, on the 4 threads that its runs were made with. Revision A's settings expand
# as before.
ifeq ($(REVISION),B)
ECO_SCRIPT_rob_release := eco_b
ECO_SOURCES_rob_release := $(SCRIPTS)/eco.tcl
THREADS_eco_rob_release := 4
THREADS_eco_b_rob_release = $(THREADS_eco_rob_release)
endif
ECO_REROUTE_ALL_rob_release := 1
# Hold margin of the ECO in ps (2 where unset): the release partition's full reroute
# moves hold by a few ps, and with 2 ps one scan input read -0.02 ps at FF at sign-off (flow of
# 642f0ed)
ECO_HOLD_MARGIN_rob_release := 4
# The top's engine data inputs read up to 12 ps less hold slack after detailed route than on the
# global route's estimate (flow of 343947c)
ECO_HOLD_MARGIN_rob := 4
# Share of the slew limit in % over which the partitions' ECO buffers a net (100 where unset):
# the release partition's long output nets read 3 to 15% worse at sign-off than on the route
# stage's extraction (flow of 642f0ed)
ECO_SLEW_SHARE_rob_release := 90
# The top's ECO buffers nets over the whole limit. Its own route adds coupling to long nets that it
# does not touch (the west read-return merge nets went from 252 to 338 ps and from 280 to 381 ps at
# SS, flow of af899a5), but at 75% it buffered 1,327 nets and its route read 1,228 violations after
# eight iterations (2d524a9), and at 90%, behind a global route repair to 80%, 4,000 after eight,
# most in and round the west channel (3987187). Both were stopped (runs/top_route.rst). A second
# repair_design on the ECO's own extracted wires put 108 buffers on 109 nets, most at the west
# mouth, and their route stood at 436 violations after seven iterations (42e3274, stopped).

# Cell GDS of every Vt, and the partitions' own at the top
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_rob := $(foreach p,$(PARTITIONS),$(ROB_BUILD)/$(p)/final.gds)
INSERTION_rob := $(foreach p,$(PARTITIONS),$(ROB_BUILD)/$(p)/reports/insertion_slow.txt)
LEFS_rob := $(foreach p,$(PARTITIONS),$(ROB_BUILD)/$(p)/$(p).lef)

define route_rules
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/cts,$(ROB_BUILD)/$(1)/5_place.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/cts.tcl $(SCRIPTS)/scan_restitch.tcl $(if $(filter rob,$(1)),$(SCRIPTS)/split_clock_gates.tcl $(SCRIPTS)/clock_keepout.tcl) $(SCRIPTS)/clock_arrivals.tcl $(INSERTION_$(1)) $(VIEWS_$(1)),$(THREADS_cts))

$(ROB_BUILD)/$(1)/6_cts.odb: $(ROB_BUILD)/$(1)/stamps/cts
	$(call run_stage,$(1),cts,6_cts)

cts-$(1): $(ROB_BUILD)/$(1)/6_cts.odb

$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/groute,$(ROB_BUILD)/$(1)/6_cts.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/$(GROUTE_SCRIPT_$(1)).tcl $(if $(filter rob,$(1)),$(SCRIPTS)/clock_arrivals.tcl $(INSERTION_$(1))) $(VIEWS_$(1)),$(THREADS_global_route))

$(ROB_BUILD)/$(1)/7_groute.odb: $(ROB_BUILD)/$(1)/stamps/groute
	$(call run_stage,$(1),$(GROUTE_SCRIPT_$(1)),7_groute)
	python3 $(ROB_ROOT)/scripts/check_groute.py $(ROB_BUILD)/$(1)/logs/7_groute.log || { rm -f $$@; exit 1; }

groute-$(1): $(ROB_BUILD)/$(1)/7_groute.odb

$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/route,$(ROB_BUILD)/$(1)/7_groute.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/detail_route.tcl $(VIEWS_$(1)),$(or $(THREADS_detail_route_$(1)),$(THREADS_detail_route)) $(ROUTE_ITERATIONS_$(1)))

$(ROB_BUILD)/$(1)/8_route.odb $(ROB_BUILD)/$(1)/8_route.spef &: $(ROB_BUILD)/$(1)/stamps/route
	$(call run_stage,$(1),detail_route,8_route)

route-$(1): $(ROB_BUILD)/$(1)/8_route.odb

$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/eco,$(ROB_BUILD)/$(1)/8_route.odb $(ROB_BUILD)/$(1)/8_route.spef $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/$(ECO_SCRIPT_$(1)).tcl $(ECO_SOURCES_$(1)) $(SCRIPTS)/vt_swap.tcl $(SCRIPTS)/vt_late.tcl $(SCRIPTS)/extract.tcl $(if $(filter rob,$(1)),$(SCRIPTS)/feed_swap.tcl) $(if $(filter 1,$(ECO_REROUTE_ALL_$(1))),$(SCRIPTS)/size_up.tcl) $(VIEWS_$(1)),$(or $(THREADS_eco_$(1)),$(THREADS_eco)) $(ECO_ITERATIONS) $(ECO_REROUTE_ALL_$(1)) $(ECO_HOLD_MARGIN_$(1)) $(ECO_SLEW_SHARE_$(1)))

$(ROB_BUILD)/$(1)/9_eco.odb: $(ROB_BUILD)/$(1)/stamps/eco
	$(call run_stage,$(1),$(ECO_SCRIPT_$(1)),9_eco)

eco-$(1): $(ROB_BUILD)/$(1)/9_eco.odb

$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/final,$(ROB_BUILD)/$(1)/9_eco.odb $(SDC_$(1)) $(ROUTE_TCL) $(SCRIPTS)/final.tcl $(VIEWS_$(1)),$(THREADS_final))

$(ROB_BUILD)/$(1)/final.odb $(ROB_BUILD)/$(1)/final.def $(ROB_BUILD)/$(1)/final.v $(ROB_BUILD)/$(1)/final.spef &: $(ROB_BUILD)/$(1)/stamps/final
	$(call run_stage,$(1),final,final)

# GDS: the DEF streamed with the cells' layouts by the flow's merge script. The SRAM has
# no layout in the kit, so its cell stays empty. KLayout reads only the LEFs that the tech
# file lists, not every LEF beside the DEF: the top's folder holds the routing copy of the
# bank abstract, whose macro would be read twice.
$(call stamp_rule,$(ROB_BUILD)/$(1)/stamps/gds,$(ROB_BUILD)/$(1)/final.def $(GDS_$(1)) $(LEFS_$(1)),)

$(ROB_BUILD)/$(1)/final.gds: $(ROB_BUILD)/$(1)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ROB_BUILD)/$(1)/klayout.lyt --lef-files $(CELL_LEFS) $(LEFS_$(1)) --reference-dir $(ROB_BUILD)/$(1)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(ROB_BUILD)/$(1)/klayout.lyt
	cd $(ROB_BUILD)/$(1) && GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_$(1))" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 \
	  || { tail -20 logs/gds.log; exit 1; }
	cd $(ROB_BUILD)/$(1) && FLOW_HOME=$(FLOW_HOME) ROB_BUILD=$(ROB_BUILD) $(KLAYOUT) -zz -rd layout=final.def \
	  -rd level=$(1) -rd run="flow at $(FLOW_COMMIT)" -rd image=$(IMAGES)/$(1)_route.png -r $(SCRIPTS)/image.py

final-$(1): $(ROB_BUILD)/$(1)/final.gds

.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

# Congestion map of the top's first global route. It is a rule of its own rather than part of the
# stage, so that a change to the picture does not redo the stage.
$(IMAGES)/rob_congestion.png: $(ROB_BUILD)/rob/7_groute.odb $(SCRIPTS)/congestion_image.py
	cd $(ROB_BUILD)/rob && FLOW_HOME=$(FLOW_HOME) ROB_BUILD=$(ROB_BUILD) $(KLAYOUT) -zz \
	  -rd layout=$(ROB_BUILD)/rob/5_place.def -rd report=$(ROB_BUILD)/rob/reports/groute.congestion.rpt \
	  -rd summary=$(ROB_BUILD)/rob/reports/groute.summary.txt -rd run="flow at $(FLOW_COMMIT)" \
	  -rd image=$@ -r $(SCRIPTS)/congestion_image.py

groute-rob route-rob final-rob: $(IMAGES)/rob_congestion.png

# Every level to GDS, partitions first
final: $(addprefix final-,$(FLOW_LEVELS))
