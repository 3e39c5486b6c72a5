# one corner a session, since with several corners loaded the fast view gets slow delays
set flow_dir [file normalize [file dirname [info script]]]
set results_dir [file normalize $::env(PNR_DIR)]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir $handoff_dir/work
set report_dir $handoff_dir/reports
file mkdir $work_dir $report_dir
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef_dir $platform_dir/lef
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# RC corner of each timing corner
set rc_corners {
  slow_1p08V_125C max
  typ_1p20V_25C nom
  fast_1p32V_m40C min
}

set_thread_count $::env(THREADS)

# libraries
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}
if {$corner ne ""} {
  if {![dict exists $rc_corners $corner]} {
    error "corner $corner is none of [dict keys $rc_corners]"
  }
  # The cells are timed with the flow platform's Liberty, as sign-off times them, unless
  # HANDOFF_LIBERTY is kit, which rebuilds the views of releases 1.0 and 1.1 from the kit's files
  # with their input capacitance ranges. Either way the SRAMs come from the kit, because sign-off
  # mends the one malformed max_capacitance of the platform's SRAM files, which leaves them the
  # kit's to the byte.
  set liberty [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) : "platform"}]
  set liberty_dirs [list platform $platform_dir/lib kit $kit/sg13g2_stdcell/lib]
  if {![dict exists $liberty_dirs $liberty]} {
    error "HANDOFF_LIBERTY $liberty is neither platform nor kit"
  }
  set cell_liberty [dict get $liberty_dirs $liberty]/sg13g2_stdcell_$corner.lib
  # the SRAMs' fast corner is characterized at -55 C
  set sram_corner [string map {m40C m55C} $corner]
  read_liberty $cell_liberty
  foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  regexp {_(\d+)p(\d+)V_} $corner -> volts decimals
  set supply_volts [expr {double("$volts.$decimals")}]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# port interfaces: inputs, outputs and the outside budget in each mode, in ns
set interfaces {
  tile {{tile_valid tile_data[*] tile_last} {tile_ready} {func 2.7 shift 10.0}}
  load {{load_valid load_data[*] load_last} {load_ready} {func 3.4 shift 10.0}}
  result {{res_ready} {res_valid res_data[*] res_last} {func 3.0 shift 10.0}}
  register {{reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]} {func 10.0 shift 10.0}}
  scan {{scan_in[*]} {scan_out[*]} {func 10.0 shift 10.0}}
}

proc worst_slack {side args} {
  set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return ""
  }
  tcl::mathfunc::min {*}$slacks
}

# worst setup and hold slack of each path group, of each port interface and of each output
proc timing_figures {} {
  set figures {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach {check side} {setup max hold min} {
      dict set figures group $group $check [worst_slack $side -path_group [list $group]]
    }
  }
  dict for {name interface} $::interfaces {
    lassign $interface inputs outputs
    foreach {check side} {setup max hold min} {
      dict set figures port $name input_$check [worst_slack $side -from [get_ports $inputs]]
      dict set figures port $name output_$check [worst_slack $side -to [get_ports $outputs]]
    }
  }
  foreach port [all_outputs] {
    foreach {check side} {setup max hold min} {
      dict set figures output [get_full_name $port] $check [worst_slack $side -to $port]
    }
  }
  return $figures
}
