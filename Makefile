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

# Four-lane netlists with one fault of tests/cases planted in the RTL, for
# the tests of our own checks (tests/checks/run.sh)
CHECK_FAULTS := build/checks/faults
$(CHECK_FAULTS)/%/wsg_slice.v: tests/cases/%.patch $(RTL) $(SYNTH_TOP_SCRIPT) constraints/func.sdc
	rm -rf $(@D)
	mkdir -p $(@D)/src
	cp -r rtl constraints $(@D)/src/
	patch -s -p1 -d $(@D)/src/rtl < $<
	$(call synthesize_in,$(@D)/src,$(CURDIR)/$(@D),wsg_slice)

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

# Release 1.4: decode errors on unmapped APB addresses, a metal-only ECO
# The RTL and bench changes are patches in eco/, applied to a copy of the
# sources in build/eco/src, whose RTL is synthesized at both lane counts for
# the equivalence checks only. On each macro the 1.3 routed database is
# edited with spare cells (eco/unmapped.tcl), the changed nets are routed in
# a session of their own (eco/route.tcl), and their wiring alone is taken
# from it (eco/splice.py) into the edited database (eco/finish.tcl). The
# flow's final report and GDS steps then run on the result as a variant of
# their own.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/unmapped_rtl.patch eco/unmapped_bench.patch
ECO_TREE := rtl tb model tests tools constraints design.json design_lanes2.json
ECO_SCRIPTS := eco/unmapped.tcl eco/route.tcl eco/splice.py eco/finish.tcl
# CI starts the ECO from its own routed stage (ECO_START_STAGE=5_route).
ECO_START_STAGE ?= 6_final
ECO_RESULTS := $(FLOW_DIR)/results/asap7/wsg_slice/eco
ECO_VIEWS_DIR := $(FLOW_DIR)/views-eco
LANES2_ECO_RESULTS := $(LANES2_DIR)/results/asap7/wsg_slice_lanes2/eco
LANES2_ECO_VIEWS_DIR := $(LANES2_DIR)/views-eco
ECO_FLOW = $(FLOW_MAKE) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
    FLOW_VARIANT=eco \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
LANES2_ECO_FLOW = $(FLOW_MAKE) \
    DESIGN_CONFIG=$(CURDIR)/flow/lanes2.mk \
    WORK_HOME=$(CURDIR)/$(LANES2_DIR) \
    FLOW_VARIANT=eco \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# CI evaluates these sums in two makes side by side, so each writes a file
# of its own and renames it into place.
define eco_sum
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: eco eco-src eco-synth eco-layout lanes2-eco-layout eco-views lanes2-eco lanes2-eco-views eco-check-views lanes2-eco-check-views \
    eco-own-checks lanes2-eco-own-checks equiv-eco equiv-lanes2-eco
eco: $(addprefix $(ECO_RESULTS)/6_final.,gds def v)
lanes2-eco: $(addprefix $(LANES2_ECO_RESULTS)/6_final.,gds def v)
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
lanes2-eco-layout: $(LANES2_ECO_RESULTS)/6_1_fill.odb
eco-src: $(ECO_BUILD)/design.json $(ECO_BUILD)/design_lanes2.json
eco-synth: $(ECO_BUILD)/synth/wsg_slice.v $(ECO_BUILD)/synth-lanes2/wsg_slice_lanes2.v

$(ECO_BUILD)/src.sum: FORCE
	$(call eco_sum,$(ECO_PATCHES) $(shell find $(ECO_TREE) -type f | sort))

# Patched sources, and their design descriptions with paths from the root
$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

$(ECO_BUILD)/%.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  prefix = lambda files: [sys.argv[2] + "/" + f for f in files]; \
	  d["files"] = prefix(d["files"]); d["inc"] = prefix(d["inc"]); \
	  d["bench"]["files"] = prefix(d["bench"]["files"]); d["bench"]["inc"] = prefix(d["bench"]["inc"]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/$*.json $(ECO_SRC) $@

# Patched RTL, synthesized as each macro's flow does
$(ECO_BUILD)/synth.sum: $(ECO_SRC)/design.json FORCE
	$(call eco_sum,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(SYNTH_TOP_SCRIPT) constraints/func.sdc)

$(ECO_BUILD)/synth/wsg_slice.v: $(ECO_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize_in,$(ECO_SRC),$(CURDIR)/$(@D),wsg_slice)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth_results.txt

$(ECO_BUILD)/synth-lanes2/wsg_slice_lanes2.v: $(ECO_BUILD)/synth.sum
	@mkdir -p $(@D)
	$(call synthesize_in,$(ECO_SRC),$(CURDIR)/$(@D),wsg_slice_lanes2)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth_results.txt

# The edit on each routed 1.3 database
# $(1) the start's results, $(2) the ECO's results, $(3) its flow command,
# $(4) the macro
define eco_layout
$(ECO_BUILD)/$(4).layout.sum: $(1)/$(ECO_START_STAGE).odb FORCE
	$$(call eco_sum,$(1)/$(ECO_START_STAGE).odb $(1)/$(ECO_START_STAGE).sdc $(ECO_SCRIPTS))

$(2)/6_1_fill.odb: $(ECO_BUILD)/$(4).layout.sum
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1)/$(ECO_START_STAGE).sdc $(2)/6_1_fill.sdc
	cp $(1)/$(ECO_START_STAGE).sdc $(2)/6_final.sdc
	cp $(1)/scan_chains.txt $(2)/
	ECO_OUT=$(2) ECO_START=$(1)/$(ECO_START_STAGE).odb $$(call pnr_script,eco/unmapped.tcl) > $(2)/edit.log 2>&1
	ECO_OUT=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $$(call pnr_script,eco/route.tcl) > $(2)/route.log 2>&1
	eco/splice.py $(2)/edit.def $(2)/routed.def $(2)/changed_nets.txt $(2)/changed_wiring.def > $(2)/splice.rpt
	ECO_OUT=$(2) $$(call pnr_script,eco/finish.tcl) > $(2)/finish.log 2>&1
	cat $(2)/edit.rpt $(2)/wires.rpt

$(2)/6_final.odb: $(2)/6_1_fill.odb
	$(3) do-6_report

$(2)/6_final.v: $(2)/6_final.odb ;

$(2)/6_final.def: $(2)/6_final.odb
	$$(call write_def,$$<,$$@)

$(2)/6_final.gds: $(2)/6_final.odb $(2)/6_final.def
	$(3) do-gds
endef
$(eval $(call eco_layout,$(RESULTS),$(ECO_RESULTS),$(ECO_FLOW),wsg_slice))
$(eval $(call eco_layout,$(LANES2_RESULTS),$(LANES2_ECO_RESULTS),$(LANES2_ECO_FLOW),wsg_slice_lanes2))

# Hand-off views of the ECO layouts, by the steps of flow/views.tcl
# $(1) results, $(2) views, $(3) the macro
view_files = $(foreach suffix,.gds .lef _ss.lib _ff.lib .v .spef \
    $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)),$(2)/$(3)$(suffix))
ECO_VIEW_FILES := $(call view_files,,$(ECO_VIEWS_DIR),wsg_slice)
LANES2_ECO_VIEW_FILES := $(call view_files,,$(LANES2_ECO_VIEWS_DIR),wsg_slice_lanes2)

define eco_views
$(2)/$(3).spef: $(1)/6_final.def flow/views.tcl
	@mkdir -p $$(@D)
	DESIGN_NAME=$(3) $$(call view_step,parasitics,$(1),$(2)) openroad -no_splash -no_init -threads $$(THREADS) -exit flow/views.tcl > $$@.log 2>&1

$(2)/$(3)_%.lib: $(1)/6_final.odb $(2)/$(3).spef flow/views.tcl constraints/func.sdc
	DESIGN_NAME=$(3) $$(call view_step,model,$(1),$(2)) VIEW_CORNER=$$* $$(call pnr_script,flow/views.tcl) > $$@.log 2>&1

$(2)/$(3).lef: $(2)/$(3)_ss.lib ;

$(2)/$(3)_func_%.sdc: $(1)/6_final.v $(2)/$(3).spef flow/views.tcl constraints/func.sdc
	DESIGN_NAME=$(3) $$(call view_step,constraints,$(1),$(2)) VIEW_MODE=func VIEW_CORNER=$$* sta -no_splash -no_init -threads $$(THREADS) -exit flow/views.tcl > $$@.log 2>&1

$(2)/$(3)_shift_%.sdc: $(1)/6_final.v $(2)/$(3).spef flow/views.tcl constraints/shift.sdc
	DESIGN_NAME=$(3) $$(call view_step,constraints,$(1),$(2)) VIEW_MODE=shift VIEW_CORNER=$$* sta -no_splash -no_init -threads $$(THREADS) -exit flow/views.tcl > $$@.log 2>&1

$(2)/$(3).v: $(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(3).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call eco_views,$(ECO_RESULTS),$(ECO_VIEWS_DIR),wsg_slice))
$(eval $(call eco_views,$(LANES2_ECO_RESULTS),$(LANES2_ECO_VIEWS_DIR),wsg_slice_lanes2))

# Pictures of the 1.4 layouts in doc/, as the README and the ECO's record
# show them: both macros whole, the four-lane one small for the README's
# head, and the ECO's nets highlighted around each APB unit. The pictures are
# reduced to 64 colours (ImageMagick), which keeps each under 400 kB.
.PHONY: pictures
pictures: $(ECO_RESULTS)/6_final.def $(LANES2_ECO_RESULTS)/6_final.def
	@mkdir -p build/pictures
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def PICTURE=build/pictures/layout.png \
	  $(call picture,flow/picture.tcl) > build/pictures/layout.log 2>&1
	LAYOUT_DEF=$(LANES2_ECO_RESULTS)/6_final.def PICTURE=build/pictures/layout_lanes2.png \
	  $(call picture,flow/picture.tcl) > build/pictures/layout_lanes2.log 2>&1
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def PICTURE=build/pictures/eco_apb.png PICTURE_WIDTH=700 \
	  PICTURE_NETS='eco_unmapped_*' PICTURE_AREA="0 75 75 150" \
	  $(call picture,flow/picture.tcl) > build/pictures/eco_apb.log 2>&1
	LAYOUT_DEF=$(LANES2_ECO_RESULTS)/6_final.def PICTURE=build/pictures/eco_apb_lanes2.png PICTURE_WIDTH=700 \
	  PICTURE_NETS='eco_unmapped_*' PICTURE_AREA="0 80 80 142" \
	  $(call picture,flow/picture.tcl) > build/pictures/eco_apb_lanes2.log 2>&1
	convert build/pictures/layout.png -resize 640x -colors 32 PNG8:doc/layout_small.png
	for name in layout layout_lanes2 eco_apb eco_apb_lanes2; do \
	  convert build/pictures/$$name.png -colors 64 PNG8:doc/$$name.png || exit 1; \
	done

eco-views: $(ECO_VIEW_FILES)
lanes2-eco-views: $(LANES2_ECO_VIEW_FILES)

eco-check-views: $(ECO_VIEW_FILES)
	RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) OUT=build/checks/views-eco scripts/check_views.sh

lanes2-eco-check-views: $(LANES2_ECO_VIEW_FILES)
	RESULTS=$(LANES2_ECO_RESULTS) VIEWS_DIR=$(LANES2_ECO_VIEWS_DIR) OUT=build/checks-lanes2/views-eco \
	  DESIGN_NAME=wsg_slice_lanes2 scripts/check_views.sh

eco-own-checks: $(ECO_VIEW_FILES) $(ECO_RESULTS)/6_final.def
	scripts/own_checks.sh $(ECO_RESULTS) build/checks/eco $(ECO_VIEWS_DIR) wsg_slice wsg_slice_eco

lanes2-eco-own-checks: $(LANES2_ECO_VIEW_FILES) $(LANES2_ECO_RESULTS)/6_final.def
	scripts/own_checks.sh $(LANES2_ECO_RESULTS) build/checks-lanes2/eco $(LANES2_ECO_VIEWS_DIR) wsg_slice_lanes2 \
	  wsg_slice_lanes2_eco

# Equivalence of each ECO netlist with the patched RTL
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
LANES2_ECO_NETLIST ?= $(LANES2_ECO_RESULTS)/6_final.v
equiv-eco: $(ECO_BUILD)/synth/wsg_slice.v
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_NETLIST) EQUIV_DIR=build/equiv-eco \
	  EQUIV_HINTS=$(ECO_BUILD)/synth/stages EQUIV_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

equiv-lanes2-eco: $(ECO_BUILD)/synth-lanes2/wsg_slice_lanes2.v
	$(MAKE) --no-print-directory equiv EQUIV_TOP=wsg_slice_lanes2 NETLIST=$(LANES2_ECO_NETLIST) \
	  EQUIV_DIR=build/equiv-lanes2-eco EQUIV_HINTS=$(ECO_BUILD)/synth-lanes2/stages \
	  EQUIV_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

# Sign-off: the command's whole run on the 1.3 layouts of both macros and on
# their 1.4 ECO layouts, two side by side with SIGNOFF_THREADS each (1.3
# first, since the ECOs start from its layouts), then the project's own
# scripts on all four layouts and the first drain beat check on the RTL of
# both; all must pass. The views are built first,
# since sign-off holds the committed ones to them. RECORD=1 also writes the
# runs' figures to runs/signoff.csv. These rules come last, since they name
# every level's files.
SIGNOFF_FLAGS = $(if $(RECORD),--record)
SIGNOFF_WAVES := wsg_slice,wsg_slice_lanes2 wsg_slice_eco,wsg_slice_lanes2_eco
SIGNOFF_INPUTS = $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(VIEW_FILES) \
    $(LANES2_RESULTS)/6_final.gds $(LANES2_RESULTS)/6_final.def $(LANES2_RESULTS)/6_final.v \
    $(LANES2_VIEW_FILES) \
    $(addprefix $(ECO_RESULTS)/6_final.,gds def v) $(ECO_VIEW_FILES) \
    $(addprefix $(LANES2_ECO_RESULTS)/6_final.,gds def v) $(LANES2_ECO_VIEW_FILES) \
    $(ECO_BUILD)/design.json $(ECO_BUILD)/design_lanes2.json \
    $(ECO_BUILD)/synth/wsg_slice.v $(ECO_BUILD)/synth-lanes2/wsg_slice_lanes2.v
# The runs go side by side unless they record, since each run with --record
# rewrites runs/signoff.csv.
SIGNOFF_THREADS ?= 7
run_signoff = status=0; mkdir -p build/signoff-logs; \
	for wave in $(SIGNOFF_WAVES); do \
	  pids=; \
	  for name in $${wave//,/ }; do \
	    log=build/signoff-logs/$$name-$(2).log; \
	    if [ -n "$(RECORD)" ]; then \
	      signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(1) > $$log 2>&1 || status=1; \
	    else \
	      signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(1) > $$log 2>&1 & pids="$$pids $$!"; \
	    fi; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for name in $${wave//,/ }; do cat build/signoff-logs/$$name-$(2).log; done; \
	done; \
	own() { scripts/own_checks.sh "$$@" > build/signoff-logs/own-$$(basename $$2).log 2>&1; }; \
	own $(RESULTS) build/checks/$(2) $(VIEWS_DIR) & p1=$$!; \
	own $(LANES2_RESULTS) build/checks/$(2)-lanes2 $(LANES2_VIEWS_DIR) wsg_slice_lanes2 & p2=$$!; \
	own $(ECO_RESULTS) build/checks/$(2)-eco $(ECO_VIEWS_DIR) wsg_slice wsg_slice_eco & p3=$$!; \
	own $(LANES2_ECO_RESULTS) build/checks/$(2)-lanes2-eco $(LANES2_ECO_VIEWS_DIR) wsg_slice_lanes2 \
	  wsg_slice_lanes2_eco & p4=$$!; \
	for pid in $$p1 $$p2 $$p3 $$p4; do wait $$pid || status=1; done; \
	for log in $(2) $(2)-lanes2 $(2)-eco $(2)-lanes2-eco; do cat build/signoff-logs/own-$$log.log; done; \
	DRAIN_LATENCY_BUILD=build/drain_latency/$(2) tests/drain_latency/run.sh \
	  > build/signoff-logs/drain-latency-$(2).log 2>&1 || status=1; \
	tail -n 1 build/signoff-logs/drain-latency-$(2).log; \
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
