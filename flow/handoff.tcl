# one timing view a session, since with several corners loaded the fast view gets slow delays
set results_dir [file normalize $::env(PNR_DIR)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_corner [string map {m40C m55C} $corner]

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $results_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

write_timing_model -library_name wce_$corner $handoff_dir/wce_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef $handoff_dir/wce.lef
}
