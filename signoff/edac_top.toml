include = "signoff/edac_top.limits.toml"
design = "designs/edac_top.json"

[files]
synth = "build/synth/edac_top/synth.v"
def = "build/edac_top/final.def"
gds = "build/edac_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edac_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edac_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rs_codec"
lef = "build/rs_codec/abstract/rs_codec.lef"
gds = "build/rs_codec/final.gds"
lib = { slow = "build/rs_codec/abstract/rs_codec_slow.lib", typical = "build/rs_codec/abstract/rs_codec_typ.lib", fast = "build/rs_codec/abstract/rs_codec_fast.lib" }

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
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
