# Raycaster hard macro build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
# The core is 204.12 um tall (756 rows). Its width gives 54% utilization for the scan
# netlist after the timing changes of the trial netlist: (12,730 um2 of cells + 11,204 um2
# of macros) / 0.54 / 204.12 um. The first scan netlist (12,086 um2) gave 211.3 um.
CORE_WIDTH ?= 217.2
FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR ?= $(CURDIR)/build/raycaster
FLOW_DIR := $(CURDIR)/flow
FLOW_SDC ?= $(FLOW_DIR)/constraints/raycaster.sdc
NETLIST ?= $(BUILD_DIR)/1_synth.v
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

export NUM_THREADS CORE_WIDTH FLOW_HOME BUILD_DIR FLOW_DIR FLOW_SDC NETLIST

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
COMMON := $(FLOW_DIR)/common.tcl

.PHONY: all synth floorplan place cts route eco final signoff check-floorplan-final check-scan-shift check-reset-xprop check-clock-tree check-targets check-idle-power views integration-figures ci ci-function ci-early ci-flow check-floorplan model clean FORCE
all: place

# Content stamps
# Each stage depends on a stamp that holds a hash of its inputs' contents and settings.
# A stamp is rewritten only when that hash changes, so a fresh checkout with new file
# dates rebuilds nothing whose inputs are unchanged.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ echo "$(2)"; sha256sum $(1) | cut -d " " -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage with a log and its wall time.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(BUILD_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/$(1).time
endef

# Synthesis
$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard $(CURDIR)/design.json) $(FLOW_DIR)/synth.tcl,)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_stage,1_synth,DESIGN_TOP=raycaster RTL_FILES="$(RTL_FILES)" \
	  SYNTH_NETLIST=$@ SYNTH_REPORT=$(BUILD_DIR)/1_synth.rpt yosys -c $(FLOW_DIR)/synth.tcl)

synth: $(BUILD_DIR)/1_synth.v

# Floorplan, macros, pins, taps and power grid
FLOORPLAN_SCRIPTS := $(COMMON) $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)

$(BUILD_DIR)/2_floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS),$(CORE_WIDTH))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp $(NETLIST)
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

# Scan flops
$(BUILD_DIR)/2_scan.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(COMMON) $(FLOW_DIR)/scan_swap.tcl,)

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_scan.stamp $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,2_scan,INPUT_ODB=$(BUILD_DIR)/2_floorplan.odb OUTPUT_ODB=$@ \
	  $(OPENROAD) $(FLOW_DIR)/scan_swap.tcl)

floorplan: $(BUILD_DIR)/2_scan.odb

# Slices
$(BUILD_DIR)/3_slices.stamp: $(BUILD_DIR)/2_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_scan.odb $(COMMON) $(FLOW_DIR)/slices.tcl,)

$(BUILD_DIR)/3_slices.odb: $(BUILD_DIR)/3_slices.stamp $(BUILD_DIR)/2_scan.odb
	$(call run_stage,3_slices,$(OPENROAD) $(FLOW_DIR)/slices.tcl)

# Global placement, with the stage checks that CI relies on
$(BUILD_DIR)/3_global.stamp: $(BUILD_DIR)/3_slices.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_slices.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/global_place.tcl,)

$(BUILD_DIR)/3_global.odb: $(BUILD_DIR)/3_global.stamp $(BUILD_DIR)/3_slices.odb
	$(call run_stage,3_global,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

# Scan chains
$(BUILD_DIR)/3_stitch.stamp: $(BUILD_DIR)/3_global.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_global.odb $(COMMON) $(FLOW_DIR)/scan_stitch.tcl,)

$(BUILD_DIR)/3_stitch.odb: $(BUILD_DIR)/3_stitch.stamp $(BUILD_DIR)/3_global.odb
	$(call run_stage,3_stitch,$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl)

# Repair and detailed placement
$(BUILD_DIR)/3_placed.stamp: $(BUILD_DIR)/3_stitch.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_stitch.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/detail_place.tcl \
	  $(FLOW_DIR)/layout_image.py,)

$(BUILD_DIR)/3_placed.odb: $(BUILD_DIR)/3_placed.stamp $(BUILD_DIR)/3_stitch.odb
	$(call run_stage,3_placed,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(BUILD_DIR)/3_placed.def \
	  -rd image_file=$(BUILD_DIR)/3_placed.png > $(BUILD_DIR)/3_placed_image.log 2>&1

place: $(BUILD_DIR)/3_placed.odb check-floorplan

# Clock tree and repair
$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_placed.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_placed.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_build.tcl $(FLOW_DIR)/report.tcl,)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp $(BUILD_DIR)/3_placed.odb
	$(call run_stage,4_cts,$(OPENROAD) $(FLOW_DIR)/clock_tree.tcl)

# The tree's own check from placement estimates, at SS, TT and FF: the route starts only
# once the tree meets the specification's skew and insertion limits here.
$(BUILD_DIR)/4_cts_clock.rpt: $(BUILD_DIR)/4_cts.odb
	python3 check/clock_tree.py --odb $< --estimate --report $@.new --threads $(NUM_THREADS)
	mv $@.new $@

cts: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts_clock.rpt

# Clock balance on a first global route
$(BUILD_DIR)/5_balance.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_cts.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/clock_balance.tcl \
	  $(FLOW_DIR)/clock_build.tcl $(FLOW_DIR)/report.tcl,)

$(BUILD_DIR)/5_balance.odb: $(BUILD_DIR)/5_balance.stamp $(BUILD_DIR)/4_cts.odb | $(BUILD_DIR)/4_cts_clock.rpt
	$(call run_stage,5_balance,$(OPENROAD) $(FLOW_DIR)/clock_balance.tcl)

# Global route
$(BUILD_DIR)/5_grt.stamp: $(BUILD_DIR)/5_balance.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_balance.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/global_route.tcl \
	  $(FLOW_DIR)/clock_build.tcl $(FLOW_DIR)/report.tcl,)

$(BUILD_DIR)/5_grt.odb: $(BUILD_DIR)/5_grt.stamp $(BUILD_DIR)/5_balance.odb
	$(call run_stage,5_grt,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)

# Detailed route
# The router's result depends on its thread count, which is part of the stamp. It
# takes most of the run, so it may have more threads than the other stages.
# ROUTE_END_ITERATION is the last of the router's iterations to run, counted from 0,
# for a first look at a database; left empty, the router runs to its own end. With 1
# it went on into its second iteration, so 0 stops after the first.
ROUTE_THREADS ?= $(NUM_THREADS)
ROUTE_END_ITERATION ?=
export ROUTE_END_ITERATION

$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/5_grt.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_grt.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/detail_route.tcl,$(ROUTE_THREADS) $(ROUTE_END_ITERATION))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp $(BUILD_DIR)/5_grt.odb
	$(call run_stage,5_route,NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  $(FLOW_DIR)/detail_route.tcl)

route: $(BUILD_DIR)/5_route.odb

# ECO on the routed database
# Timing repair from extracted parasitics, then a reroute of every net that the repair
# touched or that the router left under a violation marker, then extraction again, in
# passes while a figure is under its floor. Each extraction has a session of its own,
# because the extractor rewrites the stored wires of every net, and a router that reads
# them afterwards routes the whole design again. The reroute uses the router's threads.
$(BUILD_DIR)/5_eco.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_passes.tcl $(FLOW_DIR)/clock_build.tcl \
	  $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/report.tcl,$(ROUTE_THREADS))

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco.stamp $(BUILD_DIR)/5_route.odb
	$(call run_stage,5_eco,NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  $(FLOW_DIR)/eco.tcl)

# Clock trim on the ECO's database: clones and stand-ins with registers outside a window
# around the median arrival at SS are moved toward it, rerouted and extracted, and the
# ECO's timing passes follow while a figure is under its floor.
$(BUILD_DIR)/5_trim.stamp: $(BUILD_DIR)/5_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_eco.odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/clock_trim.tcl $(FLOW_DIR)/eco_passes.tcl \
	  $(FLOW_DIR)/clock_build.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/report.tcl,$(ROUTE_THREADS))

$(BUILD_DIR)/5_trim.odb: $(BUILD_DIR)/5_trim.stamp $(BUILD_DIR)/5_eco.odb
	$(call run_stage,5_trim,NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) \
	  $(FLOW_DIR)/clock_trim.tcl)

# The final stage takes the clock trim's database; FINAL_FROM=5_eco takes the ECO's
# database and FINAL_FROM=5_route the routed database without the ECO, for a first look.
FINAL_FROM ?= 5_trim
export FINAL_FROM

eco: $(BUILD_DIR)/$(FINAL_FROM).odb

# Fill, final database, netlist, parasitics and GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x256.lef)
PLATFORM_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)


$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(BUILD_DIR)/$(FINAL_FROM).odb $(COMMON) $(FLOW_SDC) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl \
	  $(FLOW_DIR)/layout_image.py $(FLOW_DIR)/routes_image.py $(FLOW_DIR)/overview_image.py,)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp $(BUILD_DIR)/$(FINAL_FROM).odb
	$(call run_stage,6_final,$(OPENROAD) $(FLOW_DIR)/final.tcl)
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd image_file=$(BUILD_DIR)/6_final.png > $(BUILD_DIR)/6_final_image.log 2>&1
	klayout -zz -r $(FLOW_DIR)/routes_image.py -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd image_file=$(BUILD_DIR)/6_final_routes.png >> $(BUILD_DIR)/6_final_image.log 2>&1
	klayout -zz -r $(FLOW_DIR)/overview_image.py -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd image_file=$(BUILD_DIR)/6_final_overview.png >> $(BUILD_DIR)/6_final_image.log 2>&1

# The fakeram macros have no layout, so they stay empty cells in the GDS and sign-off
# treats them as black boxes.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(PLATFORM_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=raycaster \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(PLATFORM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/6_gds.log

final: $(BUILD_DIR)/6_final.gds

# Floorplan and scan targets on a placed database
CHECK_ODB ?= $(BUILD_DIR)/3_placed.odb

check-floorplan: $(CHECK_ODB) $(BUILD_DIR)/2_scan.odb
	CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(BUILD_DIR)/2_scan.odb \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

# Sign-off
# The whole sign-off run starts first, in the background with its output in its own log,
# since it reads only the final stage's files; the project's own checks and then the views
# run beside it, one after another, each leaving its report. Every check runs even when
# another one fails, and any failure fails the target. The sign-off run's output is printed
# when it ends.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/raycaster
CHECKS_DIR := $(BUILD_DIR)/checks
OWN_CHECKS := check-floorplan-final check-scan-shift check-reset-xprop check-clock-tree check-targets \
  check-idle-power

check-floorplan-final: $(BUILD_DIR)/6_final.odb
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD_DIR)/6_final.odb

# Flush of every chain in shift mode, on the final netlist
check-scan-shift: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/3_stitch.odb
	NETLIST=$(BUILD_DIR)/6_final.v CHAINS=$(BUILD_DIR)/3_stitch.chains \
	  WORK_DIR=$(CHECKS_DIR)/scan_shift python3 check/scan_shift.py

# Four-state reset simulation of the final netlist
check-reset-xprop: $(BUILD_DIR)/6_final.odb
	NETLIST=$(BUILD_DIR)/6_final.v WORK_DIR=$(CHECKS_DIR)/reset_xprop python3 check/reset_xprop.py

# Core clock insertion delay and skew at the slow, fast and typical corners
check-clock-tree: $(BUILD_DIR)/6_final.odb
	python3 check/clock_tree.py --odb $(BUILD_DIR)/6_final.odb --spef $(BUILD_DIR)/6_final.spef \
	  --report $(CHECKS_DIR)/clock_tree.rpt --threads 4

# Idle standard-cell power against full load, from the workload run's busy and idle windows
check-idle-power: $(BUILD_DIR)/6_final.odb
	BUILD_DIR=$(BUILD_DIR) FLOW_SDC=$(FLOW_SDC) check/idle_power.sh

# SLVT share, gated flops, slice sites, utilization and outline
check-targets: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/2_scan.odb
	CHECK_ODB=$(BUILD_DIR)/6_final.odb START_ODB=$(BUILD_DIR)/2_scan.odb \
	  SLICE_REPORT=$(BUILD_DIR)/3_slices.rpt CHECK_REPORT=$(CHECKS_DIR)/targets.rpt \
	  openroad -exit -no_init -threads 4 check/targets.tcl

signoff: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	signoff run signoff/raycaster.toml --out $(SIGNOFF_OUT) > $(CHECKS_DIR)/signoff_run.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) views || failed="$$failed views"; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(CHECKS_DIR)/signoff_run.log; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Hand-off views
# The views come from the final stage's database, SPEF, DEF and GDS in the build folder.
# VIEWS_FROM names another folder that holds those files, and the views are then built
# from it alone, without any stage of the flow.
VIEWS_FROM ?=
export VIEWS_FROM
VIEWS_SOURCE := $(or $(VIEWS_FROM),$(BUILD_DIR))
VIEWS_DIR := $(BUILD_DIR)/views

# One view script, with its log and wall time in the views' check folder
views_run = start=$$(date +%s); \
  $(2) > $(VIEWS_DIR)/check/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/check/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/check/views.time

views: $(if $(VIEWS_FROM),,$(BUILD_DIR)/6_final.gds)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/check
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_DIR)/raycaster.gds
	cp $(VIEWS_SOURCE)/6_final.spef $(VIEWS_DIR)/raycaster.spef
	@$(call views_run,lef,$(OPENROAD) $(FLOW_DIR)/views_lef.tcl)
	@$(call views_run,netlist,$(OPENROAD) $(FLOW_DIR)/views_netlist.tcl)
	@for corner in slow fast; do for mode in func shift; do \
	  export VIEWS_CORNER=$$corner SIGNOFF_MODE=$$mode; \
	  $(call views_run,sdc_block_$${mode}_$$corner,$(OPENROAD) $(FLOW_DIR)/views_sdc_block.tcl); \
	  $(call views_run,sdc_$${mode}_$$corner,$(OPENROAD) $(FLOW_DIR)/views_sdc.tcl); \
	done; done
	@for corner in slow fast; do \
	  export VIEWS_CORNER=$$corner; \
	  $(call views_run,liberty_template_$$corner,$(OPENROAD) $(FLOW_DIR)/views_liberty.tcl); \
	  $(call views_run,flat_ports_$$corner,$(OPENROAD) $(FLOW_DIR)/views_flat_ports.tcl); \
	  $(call views_run,liberty_$$corner,$(OPENROAD) $(FLOW_DIR)/views_liberty_fit.tcl); \
	done

# Read-back of each view
	@$(call views_run,lef_check,$(OPENROAD) $(FLOW_DIR)/views_lef_check.tcl)
	@for corner in slow fast; do \
	  export VIEWS_CORNER=$$corner; \
	  $(call views_run,model_check_$$corner,$(OPENROAD) $(FLOW_DIR)/views_model_check.tcl); \
	  $(call views_run,netlist_check_$$corner,VIEWS_NETLIST=raycaster.v $(OPENROAD) $(FLOW_DIR)/views_netlist_check.tcl); \
	done
	@$(call views_run,netlist_physical_check,VIEWS_CORNER=slow VIEWS_NETLIST=raycaster_physical.v \
	  $(OPENROAD) $(FLOW_DIR)/views_netlist_check.tcl)
	@$(call views_run,gds_check,$(KLAYOUT_PYTHON) $(FLOW_DIR)/views_gds.py $(VIEWS_DIR) $(VIEWS_SOURCE)/6_final.def)

# Figures of the integration notes
# They come from one run's build folder (which holds raycaster/) and its sign-off output
# folder, and are written to doc/integration_figures.rst. RELEASE names the release whose
# release run that is. The target is not part of CI, since it needs a routed database.
RUN ?=
RUN_BUILD ?= build
RELEASE ?=

integration-figures:
	@if [ -z "$(RUN)" ]; then echo "integration-figures: give the run's name, e.g. RUN=r21"; exit 1; fi
	python3 doc/integration_figures.py --run $(RUN) --build $(patsubst $(CURDIR)/%,%,$(RUN_BUILD)) \
	  --signoff $(patsubst $(CURDIR)/%,%,$(SIGNOFF_OUT)) $(if $(RELEASE),--release $(RELEASE))

# CI: through global placement, then the floorplan check on that database
ci-flow: $(BUILD_DIR)/3_stitch.odb
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD_DIR)/3_stitch.odb

# Continuous integration: the reference model's self-check, the function checks of
# sign-off (coverage from RTL freeze on), the flow through global placement and the scan
# stitch with their checks, sign-off's early checks on that database and the floorplan
# and chain check. The function checks need no part of the flow, so with make -j3 they
# run beside it, and the early and floorplan checks run side by side after the stitch.
# CI_JOBS limits the cores of the function checks' simulations.
CI_DIR ?= $(CURDIR)/build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?=

ci: ci-function ci-flow ci-early

ci-function:
	python3 model/check_model.py
	signoff run signoff/raycaster.toml --only $(CI_CHECKS) --out $(CI_DIR)/function $(if $(CI_JOBS),-j $(CI_JOBS))

ci-early: $(BUILD_DIR)/3_stitch.odb
	signoff run signoff/raycaster.toml --early $(BUILD_DIR)/3_stitch.odb --out $(CI_DIR)/early

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD_DIR)
