# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES.. [-DNAME[=VALUE] ..] [-GNAME=VALUE ..]
lassign $argv top out sdc
set sources {}
set options {}
foreach word [lrange $argv 3 end] {
  switch -glob -- $word {
    -D* { lappend options -define [string range $word 2 end] }
    -G* { lappend options -parameter [string range $word 2 end] }
    default { lappend sources $word }
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count 8

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the process layers instead of the wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells
# no pad library is read, so no pad cell can be chosen. The layout swaps every flip-flop for its
# scan twin, so latches and scan flip-flops stay out. sg13g2_sighold is a bus keeper and the layout
# platform bars sg13g2_dfrbp_2. The Liberty file itself bars fill, decap and antenna cells.
set_dont_use {sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2}
# sg13g2_slgcp_1 is the design's clock gate, instantiated by wce_clock_gate and used by inferred
# gating too, so the dont_use mark of the Liberty file is lifted. Its dont_touch mark changes
# nothing, as the cell comes in one size.
unset_dont_use sg13g2_slgcp_1

# registers keep their names and polarity for register matching at sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells sg13g2_slgcp_1

# each unit is built in its own level, so that every cell of the flat netlist is named after its unit
set_keep_hierarchy -all

read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# gatesyn keeps the enable multiplexer of every register whose clear is untimed or lies behind an
# exception, so under the reset exceptions of the constraints it would infer no clock gate. For
# synthesis alone the resets and test_mode, which select the clears, are timed as plain inputs.
unset_path_exceptions -from [get_ports {core_rst_n cfg_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n test_mode}]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]

# top-level instances and their modules, before the levels are flattened
set units {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    regsub {\[[0-9]+\]$} [get_name $cell] {} unit
    dict set units $unit [get_property $cell ref_name]
  }
}

# SYNTH_EFFORT takes gatesyn's effort level (low, medium, high, max); unset, its default
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort
write_hints $out/hints
write_register_record -flat $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_check_types > $out/check_types.txt
report_self_check > $out/self_check.txt

# worst paths by group, with estimated wires and ideal clocks
set timing $out/timing.txt
set file [open $timing w]
close $file
proc worst {title args} {
  set file [open $::timing a]
  puts $file "\n== $title"
  close $file
  report_checks -format end -path_count 5 {*}$args >> $::timing
  report_checks {*}$args >> $::timing
}
set macros [get_cells -filter "is_macro == true" *]
worst "sram read capture" -from $macros
worst "sram inputs" -to $macros
worst "crossing cfg_clk to core_clk" -from [get_clocks cfg_clk] -to [get_clocks core_clk]
worst "crossing core_clk to cfg_clk" -from [get_clocks core_clk] -to [get_clocks cfg_clk]
worst "inputs" -from [all_inputs]
worst "outputs" -to [all_outputs]
foreach unit [lsort [dict keys $units]] {
  set ends [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] $unit*/*]
  if {[llength $ends]} {
    worst "unit $unit ([dict get $units $unit])" -to $ends
  }
}

# unit of each top-level instance, for the counts
set file [open $out/units.tsv w]
dict for {unit module} $units {
  puts $file "$unit\t$module"
}
close $file

write_netlist -flat -paths $out/$top.mapped.v
