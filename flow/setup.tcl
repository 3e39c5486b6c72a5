set flow_dir [file normalize [file dirname [info script]]]
set results_dir [file normalize $::env(PNR_DIR)]
file mkdir $results_dir/reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# libraries
# the layout views are the installed flow platform's, which sign-off reads too: its technology LEF
# names the via rules differently from the kit's own copy
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}

define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# design and its settings
proc load_design {previous} {
  if {$previous eq ""} {
    read_verilog $::env(NETLIST)
    link_design wce
  } else {
    read_db $::results_dir/$previous.odb
  }

  # port budgets count from the tree's mean arrival once it is built
  set tree [regexp {^[456]_} $previous]
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  # cells kept out of repair and the tree
  # the latch clock gates stay as synthesis placed them
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

  # the platform's layer values are correlated against extraction for this kit
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  # tracks come with the floorplan
  if {$previous ne ""} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  }
}

proc save_design {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
}

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# global route capacity by stage
# placement sees a light cut so that it does not swell cells everywhere, the router the full one
set layer_adjustments {
  place {Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0.1}
  route {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}

proc adjust_layers {stage} {
  foreach {layer share} [dict get $::layer_adjustments $stage] {
    set_global_routing_layer_adjustment $layer $share
  }
}
