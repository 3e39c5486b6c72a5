# drivers of the pins over their slew limit at the slow corner, as OpenSTA reads the routed block
# on its extraction, for the final repair stage to size up
# The router's timer read a 0.19 ns edge at an SRAM mask pin where OpenSTA, on the same parasitics,
# read 0.97 ns against the pin's 0.595 ns, so the repairs never saw that net.
set flow_dir [file normalize [file dirname [info script]]]
set results_dir [file normalize $::env(PNR_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_lib_dir/${sram}_slow_1p08V_125C.lib
}
read_def $results_dir/5_3_eco.def

source $flow_dir/extract.tcl
set stem $results_dir/5_3_slew
write_corner_spefs $stem [list slow_1p08V_125C [dict get $extract_scales slow_1p08V_125C]]
read_spef ${stem}_slow_1p08V_125C.spef
file delete ${stem}_slow_1p08V_125C.spef ${stem}_nominal.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report $results_dir/reports/5_3_slew.rpt
report_check_types -max_slew -violators > $report
set drivers {}
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "slew report names $name, which is no pin"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $channel
set output [open $results_dir/reports/5_3_slew_drivers.txt w]
puts $output [join [dict keys $drivers] \n]
close $output
puts "[dict size $drivers] drivers of pins over their slew limit"
