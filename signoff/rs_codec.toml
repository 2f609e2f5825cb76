include = "signoff/rs_codec.limits.toml"
design = "designs/rs_codec.json"

[files]
synth = "build/synth/rs_codec/synth.v"
def = "build/rs_codec/final.def"
gds = "build/rs_codec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rs_codec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_codec_shift.sdc"]

[[timing.port]]
name = ["ch_*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["bank_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["chan_id*"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the ring-to-core handshake, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage", "u_ring_node.u_ring_reset.stage"]
reason = "each domain's released reset, seen by the other domain through sync_2ff as a state bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the core domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset.meta", "u_ring_node.u_ring_reset.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_wdata", "u_ring_node.access_write"]
to = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "held from the request until the acknowledge returns, and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata"]
to = ["u_ring_node.read_data"]
reason = "held until the next request, and loaded on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
