include = ["signoff/wce.limits.toml", "signoff/wce.power.toml", "signoff/wce.common.toml"]
name = "wce-$rev"
design = "designs/wce-$rev.json"

[vars]
rev = "base"
layout = "build/pnr-$rev"

[files]
synth = "build/synth-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
