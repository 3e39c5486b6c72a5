include = ["signoff/wce_r21.limits.toml", "signoff/wce_compact.power.toml", "signoff/wce_r23.common.toml"]
name = "wce-r23-148-$rev"
design = "build/r23/src-$rev/designs/wce-$rev-148.json"

[vars]
rev = "base"
layout = "build/r23/pnr-$rev"

[files]
synth = "build/r23/synth-$rev/wce.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/r22/wce_func.sdc"]
# the 148.5 MHz grade of the same layout
vars = { CORE_PERIOD = "6.734" }

[[mode]]
name = "shift"
sdc = ["constraints/r22/wce_shift.sdc"]

# release 2.0's outline, pins, pin order and ports, of the same revision
[frozen]
start = "build/compact/pnr-$rev/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]
# the F1 tests against the load unit without its release 1.2 fix: the next header counts as unknown
# only while it is at the port or in the queue, as in release 1.1
[[fault]]
name = "release_1_1_commit_order"
build = '''for copy in build/r23/src-*; do f=$copy/rtl/wce_load.sv; grep -q '^  assign burst_unknown = (port_header \& ~fence) | header_queued | header_waiting;$' $f && sed -i 's/^  assign burst_unknown = (port_header \& ~fence) | header_queued | header_waiting;$/  assign burst_unknown = (port_header \& ~fence) | header_queued;/' $f || exit 1; done'''
fails = "bench"

# the release 1.1 guards: the load unit without the whole-kernel release (the release 1.1 patch's
# load-unit hunks taken back and the top level's port name with them, the F1 fix kept), and the reset
# bounds of release 1.0
[[fault]]
name = "release_1_0_load_unit"
build = '''for copy in build/r23/src-*; do awk '/^diff --git a\/rtl\/wce_load.sv/{p=1} /^diff --git a\/tb\//{exit} p' eco/release-1.1.patch | patch -R -p1 -s --no-backup-if-mismatch -d $copy || exit 1; f=$copy/rtl/wce.sv; grep -q '^    \.wm_wr_request   (wm_wr_valid),$' $f && sed -i 's/^    \.wm_wr_request   (wm_wr_valid),$/    .wm_wr_valid     (wm_wr_valid),/' $f || exit 1; done'''
fails = "bench"

[[fault]]
name = "release_1_0_reset_bound"
build = "sed -i -e 's/KERNEL_BOUND = 6;/KERNEL_BOUND = 5;/' -e 's/SCALE_BOUND = 10;/SCALE_BOUND = 5;/' build/r23/src-*/tb/wce_tb.sv"
fails = "bench"

# release 2.3 without its commit-gap mend: the wait runs past a three-cycle gap at the source while
# a header waits in the load queue behind the held burst's last words
[[fault]]
name = "release_2_3_commit_gap"
build = "for copy in build/r23/src-*; do patch -R -p1 -s --no-backup-if-mismatch -d $copy < r23/commit-gap.patch || exit 1; done"
fails = "bench"
