include = "signoff/lcp_cam.limits.toml"
design = "designs/lcp_cam.json"

[files]
synth = "build/lcp_cam/synth.v"
odb = "build/lcp_cam/final.odb"
gds = "build/lcp_cam/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lcp_cam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcp_cam/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lcp_cam/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lcp_cam/mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets of the partition, flop to flop across its edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "pt_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dep_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tdr_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The chains' last flops drive scan_out in every mode, so the functional modes budget it within the core period (50 ps outside)
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain changes clock, placed by the flow's stitching script"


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
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "two-flop release synchronizer of the core domain, asserted asynchronously"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "two-flop release synchronizer of the ring domain, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_ready"]
reason = "the core's reset state, which the ring node takes through its own synchronizer to end an open access"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done", "u_ring_node.acknowledge", "u_ring_node.request"]
reason = "two-flop synchronizers (lcp_sync) in the receiving domain: the MBIST done flag into tck, the ring handshake both ways"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.first_address"]
to = ["u_tdr.segment"]
reason = "MBIST results are held once the engine is done, and the TDR captures them only after the synchronized done flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_known", "u_ring_node.answer_data"]
to = ["u_ring_node.response_read_data", "u_ring_node.response_status"]
reason = "the core's answer is held until the four-phase handshake's synchronized acknowledge reaches the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
to = ["u_ring_node.reg_write_data", "u_ring_node.reg_write", "u_ring_node.reg_address"]
reason = "the ring's request is held until the four-phase handshake's synchronized request reaches the core domain"
