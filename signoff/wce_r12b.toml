include = ["signoff/wce.limits.toml", "signoff/wce.power.toml", "signoff/wce.common.toml"]
name = "wce-r12b-$rev"
design = "build/r12/src-b-$rev/designs/wce-$rev.json"

[vars]
rev = "base"
layout = "build/r12/pnr-b-$rev"

[files]
synth = "build/r12/synth-b-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the metal-only step keeps every cell of the base-layer step in place
[frozen]
start = "build/r12/pnr-a-$rev/6_final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree", "base_layers"]

# its own targets, from the fix's plan: no cell added, removed, moved or resized, and the nets of
# one spare flop and four spare gates, the release bit's tie nets and the rewired pins rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# the F1 tests against the base-layer step's load unit
[[fault]]
name = "release_1_1_commit_order"
build = "for copy in build/r12/src-b-*/rtl; do cp build/r12/src-a-${copy#build/r12/src-b-}/wce_load.sv $copy/; done"
fails = "bench"

# the release 1.1 guards in the release 1.2 copy: the load unit without the whole-kernel release
# (the release 1.1 patch's RTL hunks taken back, the F1 fix kept), and the reset bounds of release 1.0
[[fault]]
name = "release_1_0_load_unit"
build = '''for copy in build/r12/src-b-*; do awk '/^diff --git a\/tb\//{exit} {print}' eco/release-1.1.patch | patch -R -p1 -s --no-backup-if-mismatch -d $copy || exit 1; done'''
fails = "bench"

[[fault]]
name = "release_1_0_reset_bound"
build = "sed -i -e 's/KERNEL_BOUND = 6;/KERNEL_BOUND = 5;/' -e 's/SCALE_BOUND = 10;/SCALE_BOUND = 5;/' build/r12/src-b-*/tb/wce_tb.sv"
fails = "bench"
