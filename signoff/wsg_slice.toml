# Release 1.3 of wsg_slice, the start of release 1.4's ECO
include = ["signoff/wsg_slice.limits.toml", "signoff/wsg_slice.common.toml"]
design = "design.json"

# The flow's results folder and final stage; CI names the routed stage with
# -D final=5_route, and a frozen copy can be named with -D results=...
[vars]
results = "build/flow/base/results/asap7/wsg_slice/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$final.def"
gds = "$results/6_final.gds"

# Release 1.3's hand-off views, built again by make views. The LEF is the
# same file as release 1.4's, whose metal change lies under its occupied
# layers. Each model is named, since views/ also holds the two-lane slice's.
[[rebuilt]]
committed = "views/wsg_slice.lef"
built = "build/flow/base/views/wsg_slice.lef"

[[rebuilt]]
committed = "views/released/wsg_slice-1.3_ss.lib"
built = "build/flow/base/views/wsg_slice_ss.lib"

[[rebuilt]]
committed = "views/released/wsg_slice-1.3_ff.lib"
built = "build/flow/base/views/wsg_slice_ff.lib"

# Latency checks of the testbench at the SRAM pins and the east port, each seen
# failing on a planted fault. The runs go on past the first failed check, since
# the lanes' own assertion or another check can fire in the same cycle.
[[fault]]
name = "lane_write_back_late"
patch = "tests/cases/lane_write_back_late.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "without a read 5 cycles before or a drain read 256 cycles before"

[[fault]]
name = "lane_write_back_late_seen_as_drain"
patch = "tests/cases/lane_write_back_late.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "drain read at the bank pins with no beat at the port"

[[fault]]
name = "lane_write_back_address"
patch = "tests/cases/lane_write_back_address.patch"
command = "tests/run_bench.sh --quick --errors 100000 --only test=drain"
says = "neither written back 5 cycles later nor cleared 256 cycles later"

[[fault]]
name = "drain_east_late"
patch = "tests/cases/drain_east_late.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "first drain beat at the port 4 cycles after the first drain read at the bank pins"

# The same two register stages against the lanes' and the drain unit's own
# latency assertions in the RTL.
[[fault]]
name = "lane_write_back_late_rtl_assertion"
patch = "tests/cases/lane_write_back_late.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "write-back not exactly five cycles after its read"

[[fault]]
name = "drain_east_late_rtl_assertion"
patch = "tests/cases/drain_east_late.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "first drain beat not three cycles after the drain's first bank read"

[[fault]]
name = "drain_no_read"
patch = "tests/cases/drain_no_read.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "drain beat at the port with no drain read at the bank pins"

# Read-after-write check at the bank pins, against a hazard unit that never
# holds a visibility behind its predecessor
[[fault]]
name = "hazard_no_hold"
patch = "tests/cases/hazard_no_hold.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=hazard"
says = "before the write owed to its read"

# The lanes' clock gate assertions: a gate closed one cycle before the
# write-back, and a gate that never closes
[[fault]]
name = "gate_closes_early"
patch = "tests/cases/gate_closes_early.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "CE high while its clock gate is closed"

[[fault]]
name = "gate_held_open"
patch = "tests/cases/gate_held_open.patch"
command = "tests/run_bench.sh --quick --errors 1000 --only test=drain"
says = "without an access"
