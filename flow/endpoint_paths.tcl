# full reports of the named endpoints' worst setup paths, and the SRAM pins' worst setup and hold,
# at one corner on given parasitics
source [file join [file dirname [info script]] handoff.tcl]

read_verilog $::env(TIMING_NETLIST)
link_design wce
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

foreach endpoint $::env(ENDPOINTS) {
  report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded -fields {fanout cap slew} -digits 3
}

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "SRAM inputs, setup"
report_checks -to $inputs -path_delay max -group_path_count 1 -format end -digits 3
puts "SRAM inputs, hold"
report_checks -to $inputs -path_delay min -group_path_count 1 -format end -digits 3
foreach macro $macros {
  puts [format "%s A_CLK arrival %.3f ns" [get_full_name $macro] [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]]
}
