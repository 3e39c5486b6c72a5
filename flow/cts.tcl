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

set dbu [$block getDbUnitsPerMicron]

proc add_clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# register tree
# the kit's fanout limit of 8 binds clock nets too
# a bound on the cluster span or the buffer distance made the tree deep, 2.8 ns instead of 1.1 ns
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
  set tree_buffers $::env(CTS_BUFFERS)
}
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  set tree_options $::env(CTS_OPTIONS)
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $tree_buffers -sink_clustering_size 8 {*}$tree_options

# register tree root delay
# The SRAM branch cannot be much shorter than the 1.4 mm from the root pin to the far SRAMs, so the
# register tree starts behind four buffers beside the root pin, which puts the SRAM clock pins about
# 1 ns ahead of the registers at the slow corner, as the SRAM inputs' hold and the read path need.
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$box xMin] / $dbu}]
set root_y [expr {[$box yMax] / $dbu}]
set tree_roots [lmap iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set delayed $root
for {set stage 0} {$stage < 4} {incr stage} {
  set delayed [add_clock_buffer register_clock_delay_$stage sg13g2_buf_8 [expr {$root_x + 10.0 * $stage}] [expr {$root_y + 40.0}] $delayed]
}
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $delayed
}

# SRAM branch
# A tap beside the root feeds one driver in the route column for each weight column and the leaf
# of the scale SRAM. Every SRAM has a leaf buffer of its own just outside its halo, facing its
# clock pin, so that each pin sees one short wire.
set halo 20.0
set trunk [add_clock_buffer sram_clock_tap sg13g2_buf_16 $root_x [expr {$root_y + 20.0}] $root]

set route_column_left 0.0
set route_column_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set column_leaves {west {} east {}}
foreach pin $sram_clocks {
  set inst [$pin getInst]
  set macro [$inst getBBox]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set middle [expr {([$macro yMin] + [$macro yMax]) / 2.0 / $dbu}]
  if {$pin_y < $middle} {
    set y [expr {[$macro yMin] / $dbu - $halo - 4.0}]
  } else {
    set y [expr {[$macro yMax] / $dbu + $halo + 1.0}]
  }
  set name [$inst getName]
  if {[string match *u_smem* $name]} {
    set column smem
  } elseif {[$macro xMin] < [[$block getCoreArea] xMin] + $dbu} {
    set column west
    set route_column_left [expr {max($route_column_left, [$macro xMax] / $dbu + $halo + 10.0)}]
  } else {
    set column east
    set route_column_right [expr {min($route_column_right, [$macro xMin] / $dbu - $halo - 20.0)}]
  }
  dict lappend column_leaves $column [list $pin $x $y]
}

foreach column {west east smem} {
  set leaves [dict get $column_leaves $column]
  if {$column eq "smem"} {
    set driver $trunk
  } else {
    set mean_y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]] / [llength $leaves]}]
    set x [expr {$column eq "west" ? $route_column_left : $route_column_right}]
    set driver [add_clock_buffer sram_clock_$column sg13g2_buf_16 $x $mean_y $trunk]
  }
  foreach leaf $leaves {
    lassign $leaf pin x y
    set inst_name [string map {. _ / _} [[$pin getInst] getName]]
    set output [add_clock_buffer sram_clock_leaf_$inst_name sg13g2_buf_8 $x $y $driver]
    $pin connect $output
  }
}
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement

if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}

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
