# gatesyn tools/spare_map.tcl TOP SOURCE OUT CELLS..
# Maps a small cone onto the given cells alone, for a metal-only ECO on spare cells.
lassign $argv top source out
set allowed [lrange $argv 3 end]
if {![llength $allowed]} {
  error "spare_map: no cells given"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 1
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use sg13g2_*
unset_dont_use $allowed

read_rtl -top $top $source
synthesize -goal area
report_cell_usage
write_netlist -flat $out
