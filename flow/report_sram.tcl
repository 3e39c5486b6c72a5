# hold into the SRAM inputs and setup of the read paths, one corner a session, on the sign-off
# command's netlist and parasitics
set run [file normalize $::env(SIGNOFF_RUN)]
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_verilog $run/layout/final.v
link_design wce
set ::clock_tree_built 1
read_sdc constraints/wce_func.sdc
set_propagated_clock [all_clocks]
read_spef $run/parasitics/$corner.spef

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "== $corner: hold into the SRAM inputs"
report_checks -to $inputs -path_delay min -group_path_count 3 -format end -digits 3
puts "== $corner: setup of the SRAM inputs"
report_checks -to $inputs -path_delay max -group_path_count 3 -format end -digits 3
puts "== $corner: read paths"
report_checks -from $macros -path_delay max -group_path_count 3 -format end -digits 3
