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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
