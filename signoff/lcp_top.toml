include = ["signoff/lcp_top.limits.toml", "signoff/lcp_top.bumps.toml"]
design = "designs/lcp_top.json"
# The top is large: every tool of the sign-off run gets four times its usual time-out
patience = 4

[vars]
cam_views = "build/lcp_cam"
cam_gds = "build/lcp_cam/final.gds"

[files]
synth = "build/lcp_top/synth.v"
odb = "build/lcp_top/final.odb"
gds = "build/lcp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lcp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lcp_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lcp_top/mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The partition's views and layout, from its routed database unless the top was built on other views
# (-D cam_views=build/lcp_cam/views_cts, or a kept copy of an earlier routed partition with -D cam_gds=...)
[[macro]]
name = "lcp_cam"
lef = "$cam_views/lcp_cam.lef"
gds = "$cam_gds"
lib = { slow = "$cam_views/lcp_cam_ss.lib", fast = "$cam_views/lcp_cam_ff.lib", typical = "$cam_views/lcp_cam_tt.lib" }

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Point and depth ports in the scan modes, at their functional budgets
[[timing.port]]
name = "pt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dep_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Scan ports in the functional modes, where the chains' last flops still drive scan_out, and the resets when the
# tester drives them
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name = "*rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and stitching drives each scan_out port from its top segment's last flop instead of its partition's scan output"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) at every partition's scan output and where a top segment changes clock, placed by the flow's stitching script"


# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["ring_rst_n", "rst_n"]
reason = "in test mode the reset synchronizers pass their reset ports through, and the tester holds the resets steady"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "two-flop release synchronizer of the core domain, asserted asynchronously"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "two-flop release synchronizer of the ring domain, asserted asynchronously"

# The reset scheme takes only flip-flops as first stages, and the partition is a macro here
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
to = ["u_cam*.rst_n", "u_cam*.ring_rst_n"]
reason = "each partition takes rst_n and ring_rst_n straight to its own two-flop release synchronizers (u_reset_sync, u_ring_reset_sync), asserted asynchronously, which the partition's own sign-off checks under the reset scheme"

[[crossing]]
scheme = "other"
modes = ["func", "mbist", "capture"]
from = ["scan_in[1]", "scan_in[5]", "scan_in[9]", "scan_in[13]", "scan_in[17]", "scan_in[21]", "scan_in[25]", "scan_in[29]"]
to = ["u_cam*.scan_in[1]"]
reason = "scan path only: scan_in[4K + 1] enters chain 1 of u_camK directly, which starts on ring_clk flops, and scan_en blocks their scan inputs in these modes. The path is live only in shift, where the tester clocks clk and ring_clk in phase and the shift mode times them as related clocks; the scan chain check and the scan shift simulation cover it"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_ready"]
reason = "the core's reset state, which the ring node takes through its own synchronizer to end an open access"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request", "u_mbist.mbist_status", "u_ring_node.acknowledge", "u_ring_node.request"]
reason = "two-flop synchronizers (lcp_sync) in the receiving domain: the run bit into clk, the MBIST status into tck, the ring handshake both ways"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_known", "u_ring_node.answer_data"]
to = ["u_ring_node.response_read_data", "u_ring_node.response_status"]
reason = "the core's answer is held until the four-phase handshake's synchronized acknowledge reaches the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
reason = "the ring's request is held until the four-phase handshake's synchronized request reaches the core domain. Its registers are u_ring_node.reg_write_data, reg_write and reg_address, and the copy of address bits 5 and 3 to 0 that synthesis makes as the read address of the top's coefficient store, which has no RTL name"
