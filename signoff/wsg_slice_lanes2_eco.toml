# Release 1.4 of wsg_slice_lanes2: the 1.3 layout with a decode error on unmapped
# APB addresses, made from spare cells as a metal-only ECO (eco/)
include = ["signoff/wsg_slice_lanes2.limits.toml", "signoff/wsg_slice.common.toml"]
name = "wsg_slice_lanes2_eco"

# The patched sources, with paths from the root (make eco-src)
design = "build/eco/design_lanes2.json"

# CI runs the ECO on its own routed stage with -D start_stage=5_route
# -D final=6_1_fill.
[vars]
start_stage = "6_final"
final = "6_final"
start = "build/flow/lanes2/results/asap7/wsg_slice_lanes2/base"
results = "build/flow/lanes2/results/asap7/wsg_slice_lanes2/eco"

# Equivalence and the RTL comparison run against the patched RTL, synthesized
# on its own (make eco-synth).
[files]
synth = "build/eco/synth-lanes2/wsg_slice_lanes2.v"
def = "$results/$final.def"
gds = "$results/6_final.gds"

# Base layers, pins, outline and clock tree as signed off at 1.3, and no
# shape on M7 to M9 or their vias changed
[frozen]
start = "$start/$start_stage.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 13 new nets between the spare cells, 14 existing nets that gain or lose a
# pin (ten word address bits, two state bits, the PREADY and PSLVERR
# registers' D nets) and the tie nets of the four spare groups used
[[goal]]
figure = "nets_rerouted"
max = 31

# Hand-off views of release 1.4, built again by make lanes2-eco-views
[[rebuilt]]
committed = "views/wsg_slice_lanes2.lef"
built = "build/flow/lanes2/views-eco/wsg_slice_lanes2.lef"

[[rebuilt]]
committed = "views/wsg_slice_lanes2_ss.lib"
built = "build/flow/lanes2/views-eco/wsg_slice_lanes2_ss.lib"

[[rebuilt]]
committed = "views/wsg_slice_lanes2_ff.lib"
built = "build/flow/lanes2/views-eco/wsg_slice_lanes2_ff.lib"

# The patched bench against the 1.3 RTL, which ends an unmapped access with
# PSLVERR 0
[[fault]]
name = "unmapped_1_3_rtl"
build = "cp rtl/wsg_apb.sv build/eco/src/rtl/wsg_apb.sv"
fails = "bench"

# The new term without the APB reset: PSLVERR without PREADY when presetn is
# released under an unmapped access phase
[[fault]]
name = "unmapped_without_reset"
build = "patch -s -p1 -d build/eco/src < tests/cases/unmapped_without_reset.patch"
command = "build/eco/src/tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=unmapped"
says = "apb_pslverr 1 without apb_pready"
