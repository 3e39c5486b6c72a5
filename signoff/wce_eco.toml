include = ["signoff/wce.limits.toml", "signoff/wce.power.toml", "signoff/wce.common.toml", "signoff/wce_eco_frozen_$rev.toml"]
name = "wce-eco-$rev"
design = "build/eco/src-$rev/designs/wce-$rev.json"

[vars]
rev = "base"
layout = "build/eco/pnr-$rev"

[files]
synth = "build/eco/synth-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the ECO's own targets, from the patch's size: 98 new cells in the base revision and 96 in the
# second, 27 and 28 dead gates, each new cell on three or four nets
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# the E1 and E2 tests against release 1.0
[[fault]]
name = "release_1_0_load_unit"
build = "for copy in build/eco/src-*/rtl; do cp rtl/wce_load.sv rtl/wce.sv $copy/; done"
fails = "bench"

[[fault]]
name = "release_1_0_reset_bound"
build = "sed -i -e 's/KERNEL_BOUND = 6;/KERNEL_BOUND = 5;/' -e 's/SCALE_BOUND = 10;/SCALE_BOUND = 5;/' build/eco/src-*/tb/wce_tb.sv"
fails = "bench"
