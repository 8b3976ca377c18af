# Modes, ports, macros and crossings of the slice, shared by the release
# configurations

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Neighbours drive every input from a BUFx4 and load each output with a
# BUFx4 input and its wire; the drain outputs run farther east.
[[timing.port]]
name = "m_drain_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# The scan chains idle in functional mode. Chain 15 holds the pclk flops and
# takes the APB budget, the clk chains 40% of the core period.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# The tester takes 2 ns of each 5 ns shift cycle on either side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# The kit's model ORs each write into the old word; ours replaces it.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the register file ignores APB protection and byte offsets within a word"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[37]", "s_axis_tdata[38]", "s_axis_tdata[39]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[78]", "s_axis_tdata[79]", "s_axis_tdata[81]", "s_axis_tdata[82]", "s_axis_tdata[83]", "s_axis_tdata[84]", "s_axis_tdata[85]", "s_axis_tdata[86]", "s_axis_tdata[87]", "s_axis_tdata[88]", "s_axis_tdata[89]", "s_axis_tdata[90]", "s_axis_tdata[91]", "s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]", "s_axis_tdata[95]", "s_axis_tdata[96]", "s_axis_tdata[97]", "s_axis_tdata[98]", "s_axis_tdata[99]", "s_axis_tdata[100]", "s_axis_tdata[101]", "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "reserved bits of the input beat, ignored by the specification"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "core reset pin, synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "APB reset pin, synchronized in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request", "u_counters.drop_seen", "u_drain.core_busy_q", "u_request.load_active_q"]
reason = "handshake request and acknowledge levels, and the three status flags read by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_op", "u_cdc.held_addr", "u_cdc.held_wdata"]
to = ["u_cdc.core_req_op", "u_cdc.core_req_addr", "u_cdc.core_req_wdata"]
reason = "request payload held by the APB side until the acknowledge is seen; the core loads it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_rdata", "u_cdc.answer_err"]
to = ["u_cdc.rsp_rdata", "u_cdc.rsp_err"]
reason = "response held by the core until the request falls; the APB side loads it when the synchronized acknowledge rises"

# Power from the sustained run's counter window, which starts after the table
# load and ends with the last tile's drain.
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

