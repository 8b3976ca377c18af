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
	$(call stamp,Placement,$< $(RESULTS)/2_floorplan.sdc flow/pins.tcl flow/place.tcl flow/rc.tcl $(SCAN_SCRIPTS))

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
# Each step of flow/views.tcl runs in a session of its own. The Liberty
# models and the LEF are committed under views/ as well, and sign-off holds
# them to the ones built here.
VIEW_CORNERS := ss ff
VIEW_SDC := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wsg_slice_$(mode)_$(corner).sdc))
VIEW_FILES := $(VIEWS_DIR)/wsg_slice.gds $(VIEWS_DIR)/wsg_slice.lef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wsg_slice_$(corner).lib) \
    $(VIEWS_DIR)/wsg_slice.v $(VIEWS_DIR)/wsg_slice.spef $(VIEW_SDC)
views: $(VIEW_FILES)

view_step = VIEW_STEP=$(1) VIEW_DIR=$(VIEWS_DIR) RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME)

# Sign-off's extraction, from the DEF
$(VIEWS_DIR)/wsg_slice.spef: $(RESULTS)/6_final.def flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call view_step,parasitics) openroad -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice_%.lib: $(RESULTS)/6_final.odb $(VIEWS_DIR)/wsg_slice.spef flow/views.tcl constraints/func.sdc
	$(call view_step,model) VIEW_CORNER=$* $(call pnr_script,flow/views.tcl) > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice.lef: $(VIEWS_DIR)/wsg_slice_ss.lib ;

# Plain constraints of each mode and corner, timed as sign-off times them
$(VIEWS_DIR)/wsg_slice_func_%.sdc: $(RESULTS)/6_final.v $(VIEWS_DIR)/wsg_slice.spef flow/views.tcl constraints/func.sdc
	$(call view_step,constraints) VIEW_MODE=func VIEW_CORNER=$* sta -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice_shift_%.sdc: $(RESULTS)/6_final.v $(VIEWS_DIR)/wsg_slice.spef flow/views.tcl constraints/shift.sdc
	$(call view_step,constraints) VIEW_MODE=shift VIEW_CORNER=$* sta -no_splash -no_init -threads $(THREADS) -exit flow/views.tcl > $@.log 2>&1

$(VIEWS_DIR)/wsg_slice.v: $(RESULTS)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/wsg_slice.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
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

# Sign-off: the command's whole run, then the project's own scripts; both
# must pass. The views are built first, since sign-off holds the committed
# ones to them. RECORD=1 also writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS = $(if $(RECORD),--record)
signoff: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v views
	signoff run signoff/wsg_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	scripts/own_checks.sh $(RESULTS) build/checks/final || status=1; \
	exit $$status

# Release: the layout and the hand-off views, then sign-off under the release
# bars and the own scripts, which include the view checks
release: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v views
	signoff run signoff/wsg_slice.toml -j $(THREADS) --release $(SIGNOFF_FLAGS); status=$$?; \
	scripts/own_checks.sh $(RESULTS) build/checks/release || status=1; \
	exit $$status

# Landing checks, as CI runs them
ci:
	scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR)

FORCE:
