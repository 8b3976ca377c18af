# Release 1.1: the 1.0 layout with PSLVERR gated by the synchronized APB
# reset, made as an ECO on the routed database (eco/pslverr.tcl)
include = ["signoff/wsg_slice.limits.toml", "signoff/wsg_slice.common.toml"]
name = "wsg_slice_eco"

# The patched sources, with paths from the root (make eco-src)
design = "build/eco/design.json"

[vars]
start = "build/flow/base/results/asap7/wsg_slice/base"
results = "build/flow/base/results/asap7/wsg_slice/eco"

# Equivalence and the RTL comparison run against the patched RTL, synthesized
# on its own (make eco-synth).
[files]
synth = "build/eco/synth/wsg_slice.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Everything but the gate and its three nets stays as signed off at 1.0.
# Fill is not counted: the gate takes the place of one DECAPx6, and two fill
# cells close the row.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# Hand-off views of the release that ships, built again by make eco-views
[[rebuilt]]
committed = "views/wsg_slice.lef"
built = "build/flow/base/views-eco/wsg_slice.lef"

# Each model by name, since views/ also holds the two-lane slice's
[[rebuilt]]
committed = "views/wsg_slice_ss.lib"
built = "build/flow/base/views-eco/wsg_slice_ss.lib"

[[rebuilt]]
committed = "views/wsg_slice_ff.lib"
built = "build/flow/base/views-eco/wsg_slice_ff.lib"

# The bench's PSLVERR check against the 1.0 RTL, which lets PSLVERR stand
# while PREADY is low in the cycle where presetn takes effect
[[fault]]
name = "pslverr_1_0_rtl"
build = "cp rtl/wsg_slice.sv build/eco/src/rtl/wsg_slice.sv"
fails = "bench"

# Read-after-write check at the bank pins, with the hazard hold taken out of
# the patched sources
[[fault]]
name = "hazard_no_hold"
build = "patch -s build/eco/src/rtl/wsg_hazard.sv tests/cases/hazard_no_hold.patch"
command = "build/eco/src/tests/run_bench.sh --quick --errors 1000 --only test=hazard"
says = "before the write owed to its read"
