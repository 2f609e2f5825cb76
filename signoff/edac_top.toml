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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
