# currents of the supply grid at the timer's default switching activity, typical corner, func mode
# It runs in OpenROAD with the solver and cell-level grid model that sign-off's IR check uses, fed at
# the hand-off's feed points, so that its current file reads like sign-off's.
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set handoff $::env(HANDOFF_DIR)
set out $::env(CURRENT_DEFAULT_DIR)
file mkdir $out

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}
read_liberty $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $sram_lib_dir/${sram}_typ_1p20V_25C.lib
}
read_def $::env(CURRENT_DEFAULT_DEF)
read_spef $handoff/wce_typ_1p20V_25C.spef
read_sdc $handoff/wce_func.sdc

set power [sta::design_power [sta::cmd_scene]]
puts [format "power %.2f mW at the default activity" [expr {[lindex $power 3] * 1e3}]]

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.2 : 0.0}]
  analyze_power_grid -net $net -vsrc $handoff/reports/ir-$net-func-typ_1p20V_25C.vsrc \
    -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
