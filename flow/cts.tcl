source [file join [file dirname [info script]] setup.tcl]
load_design 3_3_place
adjust_layers place

# the SRAM clock pins leave the register tree and are tapped from the root afterwards, about
# 1 ns ahead of the registers, because their inputs need 0.85 to 1.08 ns of hold at the slow corner
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $root} {
      error "[$inst getName] is not clocked straight from core_clk"
    }
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# register tree
# the kit's fanout limit of 8 binds clock nets too
# a bound on the cluster span or the buffer distance made the tree deep, 2.8 ns instead of 1.1 ns
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8

# SRAM tap beside the root, with repeaters up the route column
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_tap]
$tap setLocation [$box xMin] [expr {[$box yMax] + 20000}]
$tap setPlacementStatus PLACED
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
[$tap findITerm A] connect $root
[$tap findITerm X] connect $sram_clock
foreach pin $sram_clocks {
  $pin connect $sram_clock
}
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# timing behind the tree, with the port budgets now counted from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
check_placement -verbose
save_design 4_cts

set report $results_dir/reports/4_cts.rpt
report_clock_skew > $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3 >> $report

# clock arrival at the SRAMs against that at their capture registers
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
report_checks -from $srams -path_delay max -scenes slow -format full_clock_expanded -digits 3 >> $report
report_checks -to $srams -path_delay min -scenes slow -format full_clock_expanded -digits 3 >> $report
