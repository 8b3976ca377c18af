# wsg_slice build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/equiv.mk

VARIANT ?= base
FLOW_DIR := build/flow/$(VARIANT)
RESULTS := $(FLOW_DIR)/results/asap7/wsg_slice/base
STAMPS := $(FLOW_DIR)/stamps
SYNTH_DIR := $(FLOW_DIR)/synth
VIEWS_DIR := $(FLOW_DIR)/views

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin.
FLOW = $(FLOW_MAKE) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    FLOW_VARIANT=base \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

RTL := $(sort $(wildcard rtl/*.sv))
SCAN_SCRIPTS := $(wildcard flow/scan_insert.tcl flow/scan_stitch.tcl)

.PHONY: all synth floorplan place cts groute route final gds views bench signoff release early picture ci clean FORCE
all: final

# Input sums
# Each stage restarts from the saved database of the stage before, and is
# redone only when the content of its inputs changes, not their dates. Its sum
# covers its input files, its own part of flow/config.mk (with the design and
# library parts that every stage reads) and the variables given on the
# command line, and is rewritten only when it differs.
CONFIG_SECTIONS := Design|Libraries and corners|Floorplan|Placement|Clock tree|Routing|Final
config_section = awk -v want='$(1)' \
    '/^\# ($(CONFIG_SECTIONS))$$/ { name = substr($$0, 3); on = (name == want || name == "Design" || name == "Libraries and corners") } on' \
    flow/config.mk

define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(call config_section,$(1)); echo '$(MAKEOVERRIDES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,Design,$(RTL) $(SYNTH_SOURCES) constraints/func.sdc constraints/flow.sdc)

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,Floorplan,$< $(RESULTS)/1_synth.sdc flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/rc.tcl $(SCAN_SCRIPTS))

$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,Placement,$< $(RESULTS)/2_floorplan.sdc flow/pins.tcl flow/released_pins.tcl views/released/wsg_slice-1.1.lef flow/place.tcl flow/spares.tcl flow/rc.tcl $(SCAN_SCRIPTS))

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,Clock tree,$< $(RESULTS)/3_place.sdc flow/cts_before.tcl flow/cts_after.tcl flow/rc.tcl constraints/flow.sdc constraints/func.sdc)

$(STAMPS)/groute.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,Routing,$< $(RESULTS)/4_cts.sdc flow/rc.tcl)

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,Routing,$< $(RESULTS)/5_1_grt.sdc flow/rc.tcl)

$(STAMPS)/final.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,Final,$< $(RESULTS)/5_route.sdc flow/final_report.tcl flow/rc.tcl)

# Synthesis
# The flow's first stage loads the netlist; its constraints are the layout
# SDC, read in place so that it can find the files it sources.
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(RESULTS)
	$(call synthesize,$(SYNTH_DIR))
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth_results.txt
	cp $(SYNTH_DIR)/wsg_slice.v $(RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/flow.sdc' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# Layout stages
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
groute: $(RESULTS)/5_1_grt.def
route: $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(FLOW) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/groute.sum
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(FLOW) do-finish

# Other tools read the layout as DEF
$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call write_def,$<,$@)

# GDS
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds

# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
# Each step of flow/views.tcl runs in a session of its own. The LEF and the
# Liberty models are committed under views/, and sign-off holds them to the
# ones built here.
VIEW_CORNERS := ss ff
VIEW_FILES := $(VIEWS_DIR)/wsg_slice.gds $(VIEWS_DIR)/wsg_slice.lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wsg_slice_$(corner).lib) \
    $(VIEWS_DIR)/wsg_slice.v $(VIEWS_DIR)/wsg_slice.spef \
    $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wsg_slice_$(mode)_$(corner).sdc))
views: $(VIEW_FILES)

view_step = VIEW_STEP=$(1) VIEW_DIR=$(3) RESULTS_DIR=$(2) FLOW_HOME=$(FLOW_HOME)

# Sign-off's extraction, from the DEF
$(VIEWS_DIR)/wsg_slice.spef: $(RESULTS)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(call view_step,parasitics,$(RESULTS),$(VIEWS_DIR)) openroad -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice_%.lib: $(RESULTS)/6_final.odb $(VIEWS_DIR)/wsg_slice.spef flow/views.tcl constraints/func.sdc
	$(call view_step,model,$(RESULTS),$(VIEWS_DIR)) VIEW_CORNER=$* $(call pnr_script,flow/views.tcl) > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice.lef: $(VIEWS_DIR)/wsg_slice_ss.lib ;

# Plain constraints of each mode and corner, timed as sign-off times them
$(VIEWS_DIR)/wsg_slice_func_%.sdc: $(RESULTS)/6_final.v $(VIEWS_DIR)/wsg_slice.spef flow/views.tcl constraints/func.sdc
	$(call view_step,constraints,$(RESULTS),$(VIEWS_DIR)) VIEW_MODE=func VIEW_CORNER=$* sta -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice_shift_%.sdc: $(RESULTS)/6_final.v $(VIEWS_DIR)/wsg_slice.spef flow/views.tcl constraints/shift.sdc
	$(call view_step,constraints,$(RESULTS),$(VIEWS_DIR)) VIEW_MODE=shift VIEW_CORNER=$* sta -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice.v: $(RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/wsg_slice.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The views against the routed slice: each Liberty model and plain SDC timed
# at the ports against flat timing, and the LEF against the DEF
.PHONY: check-views
check-views: $(VIEW_FILES)
	scripts/check_views.sh

# Pictures of the latest layout stage
LATEST_DEF = $(lastword $(sort $(wildcard $(RESULTS)/[2-6]_*.def)))
picture:
	LAYOUT_DEF=$(LATEST_DEF) PICTURE=$(FLOW_DIR)/layout.png $(call picture,flow/picture.tcl)

# Checks
bench:
	tests/run_bench.sh

early: $(RESULTS)/3_place.def
	signoff run signoff/wsg_slice.toml -j $(THREADS) --early $<

# The final stage writes the netlist beside the database.
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

# Two-lane derivative
# wsg_slice_lanes2 runs the same stages as the four-lane flow in a build
# folder of its own, with flow/lanes2.mk read over flow/config.mk. Its sums
# cover the sections of both files. Its macro, region and pin scripts take
# the place of the four-lane ones, and its hooks after global placement and
# the clock tree run the four-lane ones first.
LANES2_DIR := build/flow/lanes2
LANES2_RESULTS := $(LANES2_DIR)/results/asap7/wsg_slice_lanes2/base
LANES2_STAMPS := $(LANES2_DIR)/stamps
LANES2_SYNTH_DIR := $(LANES2_DIR)/synth
LANES2_FLOW = $(FLOW_MAKE) \
    DESIGN_CONFIG=$(CURDIR)/flow/lanes2.mk \
    WORK_HOME=$(CURDIR)/$(LANES2_DIR) \
    FLOW_VARIANT=base \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

lanes2_section = awk -v want='$(1)' \
    'FNR == 1 { on = 0 } /^\# ($(CONFIG_SECTIONS))$$/ { name = substr($$0, 3); on = (name == want || name == "Design" || name == "Libraries and corners") } on' \
    flow/config.mk flow/lanes2.mk

define lanes2_stamp
	@mkdir -p $(LANES2_STAMPS)
	@{ sha256sum $(2); $(call lanes2_section,$(1)); echo '$(MAKEOVERRIDES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: lanes2-synth lanes2-floorplan lanes2-place lanes2-cts lanes2-groute lanes2-route lanes2-final \
    lanes2-gds lanes2-picture lanes2-clean
lanes2-synth: $(LANES2_RESULTS)/1_synth.odb
lanes2-floorplan: $(LANES2_RESULTS)/2_floorplan.def
lanes2-place: $(LANES2_RESULTS)/3_place.def
lanes2-cts: $(LANES2_RESULTS)/4_cts.def
lanes2-groute: $(LANES2_RESULTS)/5_1_grt.def
lanes2-route: $(LANES2_RESULTS)/5_route.def
lanes2-final: $(LANES2_RESULTS)/6_final.def
lanes2-gds: $(LANES2_RESULTS)/6_final.gds

$(LANES2_STAMPS)/synth.sum: FORCE
	$(call lanes2_stamp,Design,$(RTL) $(SYNTH_TOP_SCRIPT) constraints/func.sdc constraints/flow.sdc)

$(LANES2_STAMPS)/floorplan.sum: $(LANES2_RESULTS)/1_synth.odb FORCE
	$(call lanes2_stamp,Floorplan,$< $(LANES2_RESULTS)/1_synth.sdc flow/floorplan.tcl flow/lanes2_macros.tcl flow/lanes2_regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/rc.tcl $(SCAN_SCRIPTS))

$(LANES2_STAMPS)/place.sum: $(LANES2_RESULTS)/2_floorplan.odb FORCE
	$(call lanes2_stamp,Placement,$< $(LANES2_RESULTS)/2_floorplan.sdc flow/lanes2_pins.tcl flow/released_pins.tcl views/released/wsg_slice_lanes2-1.2.lef flow/lanes2_ports.tcl flow/lanes2_place.tcl flow/place.tcl flow/spares.tcl flow/rc.tcl $(SCAN_SCRIPTS))

$(LANES2_STAMPS)/cts.sum: $(LANES2_RESULTS)/3_place.odb FORCE
	$(call lanes2_stamp,Clock tree,$< $(LANES2_RESULTS)/3_place.sdc flow/cts_before.tcl flow/lanes2_cts_before.tcl flow/cts_after.tcl flow/lanes2_cts_after.tcl flow/rc.tcl constraints/flow.sdc constraints/func.sdc)

$(LANES2_STAMPS)/groute.sum: $(LANES2_RESULTS)/4_cts.odb FORCE
	$(call lanes2_stamp,Routing,$< $(LANES2_RESULTS)/4_cts.sdc flow/rc.tcl)

$(LANES2_STAMPS)/route.sum: $(LANES2_RESULTS)/5_1_grt.odb FORCE
	$(call lanes2_stamp,Routing,$< $(LANES2_RESULTS)/5_1_grt.sdc flow/rc.tcl)

$(LANES2_STAMPS)/final.sum: $(LANES2_RESULTS)/5_route.odb FORCE
	$(call lanes2_stamp,Final,$< $(LANES2_RESULTS)/5_route.sdc flow/final_report.tcl flow/rc.tcl)

$(LANES2_RESULTS)/1_synth.odb: $(LANES2_STAMPS)/synth.sum
	@mkdir -p $(LANES2_SYNTH_DIR) $(LANES2_RESULTS)
	$(call synthesize_top,$(LANES2_SYNTH_DIR),wsg_slice_lanes2)
	grep -E '^(cells|registers|area|worst slack)' $(LANES2_SYNTH_DIR)/synth_results.txt
	cp $(LANES2_SYNTH_DIR)/wsg_slice_lanes2.v $(LANES2_RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/flow.sdc' > $(LANES2_RESULTS)/1_2_yosys.sdc
	$(LANES2_FLOW) do-1_synth

$(LANES2_RESULTS)/2_floorplan.odb: $(LANES2_STAMPS)/floorplan.sum
	$(LANES2_FLOW) do-floorplan

$(LANES2_RESULTS)/3_place.odb: $(LANES2_STAMPS)/place.sum
	$(LANES2_FLOW) do-place

$(LANES2_RESULTS)/4_cts.odb: $(LANES2_STAMPS)/cts.sum
	$(LANES2_FLOW) do-cts

$(LANES2_RESULTS)/5_1_grt.odb: $(LANES2_STAMPS)/groute.sum
	$(LANES2_FLOW) do-5_1_grt

$(LANES2_RESULTS)/5_route.odb: $(LANES2_STAMPS)/route.sum
	$(LANES2_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANES2_RESULTS)/6_final.odb: $(LANES2_STAMPS)/final.sum
	$(LANES2_FLOW) do-finish

$(LANES2_RESULTS)/6_final.v: $(LANES2_RESULTS)/6_final.odb ;

$(LANES2_RESULTS)/%.def: $(LANES2_RESULTS)/%.odb
	$(call write_def,$<,$@)

$(LANES2_RESULTS)/6_final.gds: $(LANES2_RESULTS)/6_final.odb
	$(LANES2_FLOW) do-gds

LANES2_LATEST_DEF = $(lastword $(sort $(wildcard $(LANES2_RESULTS)/[2-6]_*.def)))
lanes2-picture:
	LAYOUT_DEF=$(LANES2_LATEST_DEF) PICTURE=$(LANES2_DIR)/layout.png $(call picture,flow/picture.tcl)

lanes2-clean:
	rm -rf $(LANES2_DIR)

# Two-lane hand-off views and own checks
# The views of wsg_slice_lanes2 come from its final layout by the steps of
# flow/views.tcl under its own name. Its LEF and Liberty models are committed
# under views/ beside the four-lane ones.
LANES2_VIEWS_DIR := $(LANES2_DIR)/views
LANES2_VIEW_FILES := $(foreach suffix,.gds .lef _ss.lib _ff.lib .v .spef \
    $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)), \
    $(LANES2_VIEWS_DIR)/wsg_slice_lanes2$(suffix))
lanes2_view_step = DESIGN_NAME=wsg_slice_lanes2 $(call view_step,$(1),$(LANES2_RESULTS),$(LANES2_VIEWS_DIR))

.PHONY: lanes2-views lanes2-check-views lanes2-own-checks
lanes2-views: $(LANES2_VIEW_FILES)

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2.spef: $(LANES2_RESULTS)/6_final.def flow/views.tcl
	@mkdir -p $(@D)
	$(call lanes2_view_step,parasitics) openroad -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2_%.lib: $(LANES2_RESULTS)/6_final.odb $(LANES2_VIEWS_DIR)/wsg_slice_lanes2.spef \
    flow/views.tcl constraints/func.sdc
	$(call lanes2_view_step,model) VIEW_CORNER=$* $(call pnr_script,flow/views.tcl) > $@.log 2>&1

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2.lef: $(LANES2_VIEWS_DIR)/wsg_slice_lanes2_ss.lib ;

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2_func_%.sdc: $(LANES2_RESULTS)/6_final.v $(LANES2_VIEWS_DIR)/wsg_slice_lanes2.spef \
    flow/views.tcl constraints/func.sdc
	$(call lanes2_view_step,constraints) VIEW_MODE=func VIEW_CORNER=$* sta -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2_shift_%.sdc: $(LANES2_RESULTS)/6_final.v $(LANES2_VIEWS_DIR)/wsg_slice_lanes2.spef \
    flow/views.tcl constraints/shift.sdc
	$(call lanes2_view_step,constraints) VIEW_MODE=shift VIEW_CORNER=$* sta -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2.v: $(LANES2_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(LANES2_VIEWS_DIR)/wsg_slice_lanes2.gds: $(LANES2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

lanes2-check-views: $(LANES2_VIEW_FILES)
	RESULTS=$(LANES2_RESULTS) VIEWS_DIR=$(LANES2_VIEWS_DIR) OUT=build/checks-lanes2/views DESIGN_NAME=wsg_slice_lanes2 \
	  scripts/check_views.sh

# The project's own scripts on the derivative's final layout
lanes2-own-checks: $(LANES2_VIEW_FILES) $(LANES2_RESULTS)/6_final.def $(LANES2_RESULTS)/6_final.v
	scripts/own_checks.sh $(LANES2_RESULTS) build/checks-lanes2/final $(LANES2_VIEWS_DIR) wsg_slice_lanes2

# Sign-off: the command's whole run on both macros, side by side with
# SIGNOFF_THREADS each, then the project's own scripts on both layouts; all
# must pass. The views are built first, since sign-off holds the committed
# ones to them. RECORD=1 also writes the runs' figures to runs/signoff.csv.
# These rules come last, since they name every level's files.
SIGNOFF_FLAGS = $(if $(RECORD),--record)
SIGNOFF_CONFIGS := wsg_slice wsg_slice_lanes2
SIGNOFF_INPUTS = $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(VIEW_FILES) \
    $(LANES2_RESULTS)/6_final.gds $(LANES2_RESULTS)/6_final.def $(LANES2_RESULTS)/6_final.v \
    $(LANES2_VIEW_FILES)
# The runs go side by side unless they record, since each run with --record
# rewrites runs/signoff.csv.
SIGNOFF_THREADS ?= 7
run_signoff = status=0; mkdir -p build/signoff-logs; pids=; \
	for name in $(SIGNOFF_CONFIGS); do \
	  log=build/signoff-logs/$$name-$(2).log; \
	  if [ -n "$(RECORD)" ]; then \
	    signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(1) > $$log 2>&1 || status=1; \
	  else \
	    signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(1) > $$log 2>&1 & pids="$$pids $$!"; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(SIGNOFF_CONFIGS); do cat build/signoff-logs/$$name-$(2).log; done; \
	scripts/own_checks.sh $(RESULTS) build/checks/$(2) $(VIEWS_DIR) || status=1; \
	scripts/own_checks.sh $(LANES2_RESULTS) build/checks/$(2)-lanes2 $(LANES2_VIEWS_DIR) wsg_slice_lanes2 || status=1; \
	exit $$status

signoff: $(SIGNOFF_INPUTS)
	$(call run_signoff,$(SIGNOFF_FLAGS),final)

# Release: the same under the release bars
release: $(SIGNOFF_INPUTS)
	$(call run_signoff,--release $(SIGNOFF_FLAGS),release)

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR)

FORCE:
