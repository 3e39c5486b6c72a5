include = "signoff/wce.limits.toml"
name = "wce-$rev"
design = "designs/wce-$rev.json"

[vars]
rev = "base"

[files]
synth = "build/synth/wce.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through two-stage reset synchronizers"
