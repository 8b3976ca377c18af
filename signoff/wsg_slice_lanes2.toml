# Release 1.3 of the two-lane slice wsg_slice_lanes2, a second macro from the
# same sources, and the start of release 1.4's ECO
include = ["signoff/wsg_slice_lanes2.limits.toml", "signoff/wsg_slice.common.toml"]

design = "design_lanes2.json"

# The flow's results folder and final stage; CI names the routed stage with
# -D final=5_route.
[vars]
results = "build/flow/lanes2/results/asap7/wsg_slice_lanes2/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$final.def"
gds = "$results/6_final.gds"

# Latency checks of the testbench at the SRAM pins and the east port, each
# seen failing on a planted fault in the two-lane slice, as in the four-lane
# configuration.
[[fault]]
name = "lane_write_back_late"
patch = "tests/cases/lane_write_back_late.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "without a read 5 cycles before or a drain read 256 cycles before"

[[fault]]
name = "lane_write_back_late_seen_as_drain"
patch = "tests/cases/lane_write_back_late.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "drain read at the bank pins with no beat at the port"

[[fault]]
name = "lane_write_back_address"
patch = "tests/cases/lane_write_back_address.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 100000 --only test=drain"
says = "neither written back 5 cycles later nor cleared 256 cycles later"

[[fault]]
name = "drain_east_late"
patch = "tests/cases/drain_east_late.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "first drain beat at the port 4 cycles after the first drain read at the bank pins"

[[fault]]
name = "lane_write_back_late_rtl_assertion"
patch = "tests/cases/lane_write_back_late.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "write-back not exactly five cycles after its read"

[[fault]]
name = "drain_east_late_rtl_assertion"
patch = "tests/cases/drain_east_late.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "first drain beat not three cycles after the drain's first bank read"

[[fault]]
name = "drain_no_read"
patch = "tests/cases/drain_no_read.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "drain beat at the port with no drain read at the bank pins"

# Read-after-write check at the bank pins. The hazard hold is always 0 at two
# lanes, so the fault is in the read schedule instead and reads each cell twice.
[[fault]]
name = "issue_row_twice"
patch = "tests/cases/issue_row_twice.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=hazard"
says = "before the write owed to its read"

[[fault]]
name = "gate_closes_early"
patch = "tests/cases/gate_closes_early.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "CE high while its clock gate is closed"

[[fault]]
name = "gate_held_open"
patch = "tests/cases/gate_held_open.patch"
command = "tests/run_bench.sh --lanes 2 --quick --errors 1000 --only test=drain"
says = "without an access"

# Release 1.3's hand-off views of the two-lane slice, built again by make
# lanes2-views. The LEF is the same file as release 1.4's.
[[rebuilt]]
committed = "views/wsg_slice_lanes2.lef"
built = "build/flow/lanes2/views/wsg_slice_lanes2.lef"

[[rebuilt]]
committed = "views/released/wsg_slice_lanes2-1.3_ss.lib"
built = "build/flow/lanes2/views/wsg_slice_lanes2_ss.lib"

[[rebuilt]]
committed = "views/released/wsg_slice_lanes2-1.3_ff.lib"
built = "build/flow/lanes2/views/wsg_slice_lanes2_ff.lib"
