include = ["signoff/wce.limits.toml", "signoff/wce.power.toml", "signoff/wce.common.toml"]
name = "wce-eco-$rev"
design = "build/eco/src-$rev/designs/wce-$rev.json"

[vars]
rev = "base"
layout = "build/eco/pnr-$rev"

[files]
synth = "build/eco/synth-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/pnr-$rev/6_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
