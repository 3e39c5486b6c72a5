include = ["signoff/wce_compact.limits.toml", "signoff/wce_compact.power.toml", "signoff/wce.common.toml"]
name = "wce-compact-$rev"
design = "build/compact/src-$rev/designs/wce-$rev.json"

[vars]
rev = "base"
layout = "build/compact/pnr-$rev"

[files]
synth = "build/compact/synth-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the same ports in the same order on the same edges as release 1.2 of the same revision
[frozen]
start = "build/r12/pnr-b-$rev/6_final.def"
keep = ["ports", "pin_order"]

# the F1 tests against the load unit without its release 1.2 fix
[[fault]]
name = "release_1_1_commit_order"
build = '''for copy in build/compact/src-*; do awk '/^diff --git a\/rtl\/wce_regs.sv/{exit} {print}' eco/release-1.2b.patch | patch -R -p1 -s --no-backup-if-mismatch -d $copy || exit 1; done'''
fails = "bench"

# the release 1.1 guards: the load unit without the whole-kernel release (the release 1.1 patch's RTL
# hunks taken back, the F1 fix kept), and the reset bounds of release 1.0
[[fault]]
name = "release_1_0_load_unit"
build = '''for copy in build/compact/src-*; do awk '/^diff --git a\/tb\//{exit} {print}' eco/release-1.1.patch | patch -R -p1 -s --no-backup-if-mismatch -d $copy || exit 1; done'''
fails = "bench"

[[fault]]
name = "release_1_0_reset_bound"
build = "sed -i -e 's/KERNEL_BOUND = 6;/KERNEL_BOUND = 5;/' -e 's/SCALE_BOUND = 10;/SCALE_BOUND = 5;/' build/compact/src-*/tb/wce_tb.sv"
fails = "bench"
