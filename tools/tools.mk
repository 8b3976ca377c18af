# Tool command lines, included by the top Makefile

THREADS ?= 8

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SOURCES = $(SYNTH_SCRIPT)
synthesize = FLOW_HOME=$(FLOW_HOME) gatesyn --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) $(1) $(THREADS) > $(1)/synth.log 2>&1
# The same in another source tree: $(1) the tree, $(2) an absolute output folder, $(3) the top
synthesize_in = cd $(1) && FLOW_HOME=$(FLOW_HOME) gatesyn --run-record $(2)/synth.run.json \
    $(CURDIR)/$(SYNTH_TOP_SCRIPT) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1

# Place and route: the stock ORFS makefile, run on laypnr
PNR_EXE = /usr/local/bin/laypnr
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Database steps outside the stage scripts
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl) > $(2).log 2>&1

# Pictures: laypnr draws none, so OpenROAD renders the DEF
PICTURE_EXE = openroad
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init -threads $(THREADS) $(1)

# Synthesis of another top: $(1) the output folder, $(2) the top
SYNTH_TOP_SCRIPT = tools/synth_top.tcl
synthesize_top = FLOW_HOME=$(FLOW_HOME) gatesyn --run-record $(1)/synth.run.json $(SYNTH_TOP_SCRIPT) $(1) $(THREADS) $(2) > $(1)/synth.log 2>&1
