# Equivalence of the flow's last netlist with the RTL (eqcheck)

FLOW_HOME ?= /opt/orfs/flow
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_RSS_GB ?= 8
EQUIV_RTL = $(sort $(wildcard rtl/*.sv))
EQUIV_TOP ?= wsg_slice

# Flow results
EQUIV_RESULTS ?= build/flow/base/results/asap7/wsg_slice/base
EQUIV_HINTS ?= build/flow/base/synth/stages

# Default netlist
# The newest placed or routed database. The final stage has its own netlist,
# and any other stage is written out from its database first.
EQUIV_DATABASES = $(wildcard $(addprefix $(EQUIV_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb))
EQUIV_LATEST = $(if $(EQUIV_DATABASES),$(firstword $(shell ls -t $(EQUIV_DATABASES))))
NETLIST ?= $(if $(and $(filter %/6_final.odb,$(EQUIV_LATEST)),$(wildcard $(EQUIV_RESULTS)/6_final.v)),$(EQUIV_RESULTS)/6_final.v,$(EQUIV_LATEST))

EQUIV_RUN = $(basename $(notdir $(NETLIST)))
EQUIV_RUN_DIR = $(EQUIV_DIR)/$(EQUIV_RUN)
EQUIV_SOURCE = $(if $(filter %.odb,$(NETLIST)),$(EQUIV_RUN_DIR)/layout.v,$(NETLIST))

# Libraries
# The same SS libraries as synthesis, with the SRAM last. The SRAM has no
# function in its Liberty, so its 17 instances are compared at their pins.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_GROUPS = INVBUF_%_220122 SIMPLE_%_211120 AO_%_211120 OA_%_211120 SEQ_%_220123
EQUIV_LIBS = $(realpath \
    $(foreach vt,LVT RVT SLVT,$(foreach group,$(EQUIV_LIB_GROUPS), \
        $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_SS_nldm,$(group)).lib*))) \
    $(EQUIV_LIB_DIR)/fakeram_256x64.lib)
equiv_comma := ,
equiv_space := $(subst x, ,x)
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# Scan outputs
# The RTL ties scan_out low and the flow drives it from the chains, so the
# port is taken off the reference and off the copy of the netlist.
EQUIV_SCAN_OUT = scan_out
equiv_remove_output = perl -0777 -pe \
    's/^(module\s+$(EQUIV_TOP)\s*\()(.*?)\)/$$1 . join(", ", grep { $$_ ne "$(1)" } map { s!^\s+|\s+$$!!gr } split(m!,!, $$2)) . ")"/mse; \
     s/^(\s*)output(\s*\[[^\]]*\])?\s+$(1)\s*;/$$1wire$$2 $(1);/m'

# Netlist of a database
# OpenROAD refuses laypnr's database schema, so laypnr writes it. Fill, decap
# and tap cells carry no logic and are left out.
define EQUIV_WRITE_NETLIST
set cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend cells [$$master getName]
    }
  }
}
write_verilog -remove_cells $$cells $$::env(EQUIV_NETLIST_OUT)
endef

# Reference
$(EQUIV_DIR)/reference/$(EQUIV_TOP).v: $(EQUIV_RTL) tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUT) \
	  --findings $(@D)/$(EQUIV_TOP).findings -o $@ $(EQUIV_RTL) > $(@D)/ref.log 2>&1

# Proof
# The checker refuses paths through a symbolic link (build is one) and inputs
# in its own folder, so it runs in the real build/equiv with every input one
# folder below. The synthesis stages are required: without them the search
# ran out of budget on the routed netlist.
.PHONY: equiv
equiv: SHELL := /bin/bash
equiv: export EQUIV_WRITE_NETLIST := $(EQUIV_WRITE_NETLIST)
equiv: $(EQUIV_DIR)/reference/$(EQUIV_TOP).v
	@test -n "$(NETLIST)" || { echo "equiv: no netlist under $(EQUIV_RESULTS), give NETLIST=path"; exit 1; }
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(EQUIV_RUN_DIR)
	mkdir -p $(EQUIV_RUN_DIR)
	$(if $(filter %.odb,$(NETLIST)),EQUIV_NETLIST_OUT=$(EQUIV_SOURCE) laypnr -no_init -no_splash -threads $(EQUIV_THREADS) \
	  -db $(NETLIST) -exit /dev/stdin <<< "$$EQUIV_WRITE_NETLIST" > $(EQUIV_RUN_DIR)/layout.log 2>&1)
	$(call equiv_remove_output,$(EQUIV_SCAN_OUT)) < $(EQUIV_SOURCE) > $(EQUIV_RUN_DIR)/$(EQUIV_TOP).v
	cp -r $(EQUIV_HINTS) $(EQUIV_RUN_DIR)/stages
	sed -e 's|@RUN@|$(EQUIV_RUN)|g' -e 's|@TOP@|$(EQUIV_TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@RSS_GB@|$(EQUIV_RSS_GB)|' \
	  tools/equiv_job.yaml.in > $(EQUIV_RUN_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" || exit 5; \
	eqcheck --config $(EQUIV_RUN)/job.yaml > $(EQUIV_RUN)/eqcheck.out 2>&1; \
	status=$$?; \
	grep -E 'Verdict|diagnosis|differ' $(EQUIV_RUN)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //'; \
	echo "equiv: $(NETLIST): exit $$status after $$SECONDS s"; \
	exit $$status

# The two-lane slice against its RTL, on the newest database of its flow
# unless LANES2_NETLIST names one
.PHONY: equiv-lanes2
equiv-lanes2:
	$(MAKE) --no-print-directory equiv EQUIV_TOP=wsg_slice_lanes2 EQUIV_DIR=build/equiv-lanes2 \
	  EQUIV_RESULTS=build/flow/lanes2/results/asap7/wsg_slice_lanes2/base \
	  EQUIV_HINTS=build/flow/lanes2/synth/stages $(if $(LANES2_NETLIST),NETLIST=$(LANES2_NETLIST))
