include = ["signoff/wce.limits.toml", "signoff/wce.power.toml", "signoff/wce.common.toml", "signoff/wce_r12a_frozen_$rev.toml"]
name = "wce-r12a-$rev"
design = "build/r12/src-a-$rev/designs/wce-$rev.json"

[vars]
rev = "base"
layout = "build/r12/pnr-a-$rev"

[files]
synth = "build/r12/synth-a-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the base-layer step's own targets, from its plan: 71 spare groups of 14 cells, a leaf buffer for
# each group whose leaves are all full (71 at most), the release field's 8 tie cells and some 50
# gates of the ID read path, and a hold buffer or two on each new scan link
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1600
