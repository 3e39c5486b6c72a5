# one corner and mode a session, since with several corners loaded the fast view gets slow delays
set flow_dir [file normalize [file dirname [info script]]]
set check_dir [file normalize $::env(CHECK_DIR)]
set layout [file normalize $::env(CHECK_INPUT)]
set corner $::env(CORNER)
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(THREADS)

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $lef_dir/$sram.lef
}
# With CHECK_SPEF set, the clock trees are timed on that SPEF, a sign-off run's extraction of this
# corner, with the flow platform's Liberty that sign-off reads; otherwise on the routed block's own
# extraction with the kit's Liberty.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set extraction [expr {$spef eq "" ? "router" : "signoff"}]
if {$corner ne ""} {
  set sram_corner [string map {m40C m55C} $corner]
  if {$spef eq ""} {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach sram $srams {
      read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
  } else {
    set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
    foreach sram $srams {
      read_liberty $platform_lib/${sram}_$sram_corner.lib
    }
  }
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
set summary [open $check_dir/summary.txt a]

proc note {text} {
  puts $text
  puts $::summary $text
}

proc fail {text} {
  note "FAIL $text"
  incr ::faults
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# whether a cell's clock comes through the SRAM branch, followed back through single-input cells
proc on_sram_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell getName] eq "sram_clock_tap"} {
      return 1
    }
    set inputs [lmap iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc finish {} {
  close $::summary
  if {$::faults > 0} {
    error "$::faults faults on the final layout"
  }
}

# clock trees by corner and mode
if {$corner ne ""} {
  set ::clock_tree_built 1

  # The clock transition limit is taken by clock from each set_max_transition -clock_path that
  # the timer runs, so that a limit in a file that the constraints source is seen too.
  set clock_transition {}
  proc record_clock_transition {command operation} {
    set words [lrange $command 1 end]
    if {"-clock_path" ni $words} {
      return
    }
    set values [lsearch -all -inline -not -regexp $words {^-(clock_path|data_path|rise|fall)$}]
    lassign $values limit clocks
    if {[llength $values] != 2 || ![string is double -strict $limit] || ![llength $clocks]} {
      error "clock transition limit not understood: $command"
    }
    foreach clock $clocks {
      set name [get_name $clock]
      if {[sta::object_type $clock] ne "Clock"} {
        error "clock transition limit on $name, which is not a clock"
      }
      set value $limit
      if {[dict exists $::clock_transition $name]} {
        set value [expr {min($value, [dict get $::clock_transition $name])}]
      }
      dict set ::clock_transition $name $value
    }
  }
  set constraints [file normalize $::env(CHECK_CONSTRAINTS)]
  trace add execution set_max_transition enter record_clock_transition
  read_sdc $constraints/wce_$mode.sdc
  trace remove execution set_max_transition enter record_clock_transition
  set_propagated_clock [all_clocks]

  # the routed block's own extraction at this corner, as the hand-off SPEF is made, or sign-off's
  if {$spef eq ""} {
    source $flow_dir/extract.tcl
    set stem $check_dir/parasitics_$mode
    write_corner_spefs $stem [list $corner [dict get $extract_scales $corner]]
    read_corner_spefs $stem [list $corner]
    file delete ${stem}_$corner.spef
  } else {
    if {![file isfile $spef] || [file size $spef] == 0} {
      error "no sign-off extraction at $spef"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne "/"} {
      error "$spef divides names with '$divider', which this session does not read"
    }
    read_spef $spef
  }

  # sign-off holds port registers to the larger of 2 % of the period and 300 ps about the mean
  set streams {
    core_clk {
      tile {{tile_valid tile_data[*] tile_last} {tile_ready}}
      load {{load_valid load_data[*] load_last} {load_ready}}
      res {{res_ready} {res_valid res_data[*] res_last}}
    }
    cfg_clk {
      reg {{reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}}
    }
  }
  # the scan ports are timed in shift alone, and each clock keeps only its own chains' registers
  if {$mode eq "shift"} {
    foreach clock {core_clk cfg_clk} {
      dict set streams $clock scan {{scan_in[*]} {scan_out[*]}}
    }
  }
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
  if {[$block findInst sram_clock_tap] eq "NULL"} {
    fail "$corner $mode $extraction: no sram_clock_tap, so no spare flip-flop can be traced to the SRAM branch"
  }
  set clock_slew_limit 0.150

  foreach clock {core_clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]
    set tolerance [expr {max(0.02 * $period, 0.3)}]

    # registers and SRAMs, each at the midpoint of its early and late arrival
    set arrival {}
    set sram_arrival {}
    set slew 0.0
    set gates 0
    set gate_slew 0.0
    set sram_slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        lappend sram_arrival $time
        set sram_slew [expr {max($sram_slew, [get_property $pin slew_max])}]
      } else {
        dict set arrival [get_full_name $cell] $time
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    foreach cell $clock_gates {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        incr gates
        set gate_slew [expr {max($gate_slew, [get_property $pin slew_max])}]
      }
    }
    if {![dict size $arrival]} {
      fail "$corner $mode $extraction: $clock reaches no register"
      continue
    }
    set times [dict values $arrival]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set row [format "%-16s %-5s %-8s %-8s %5.3f %5.3f %5.3f  %5.3f" $corner $mode $extraction $clock $first $mean $last [expr {$last - $first}]]
    if {[llength $sram_arrival]} {
      append row [format "  %+6.3f %+6.3f" [expr {[tcl::mathfunc::min {*}$sram_arrival] - $mean}] [expr {[tcl::mathfunc::max {*}$sram_arrival] - $mean}]]
    } else {
      append row [format "  %13s" -]
    }

    # worst clock-pin slew of the registers, the clock gates and the SRAMs, in ps
    foreach {count value} [list [dict size $arrival] $slew $gates $gate_slew [llength $sram_arrival] $sram_slew] {
      if {$count} {
        append row [format "  %9.0f" [expr {1000 * $value}]]
      } else {
        append row [format "  %9s" -]
      }
    }

    # port registers, first reached from the inputs and last before the outputs
    dict for {stream ports} [dict get $streams $clock] {
      lassign $ports inputs outputs
      set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
        [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
      set cells [lmap pin $pins {
        set name [get_full_name $pin]
        string range $name 0 [string last / $name]-1
      }]
      set offsets {}
      foreach cell [lsort -unique $cells] {
        if {[dict exists $arrival $cell]} {
          lappend offsets [expr {[dict get $arrival $cell] - $mean}]
        }
      }
      if {![llength $offsets]} {
        fail "$corner $mode $extraction: $stream reaches no $clock register"
        continue
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      append row [format "  %s %d %+6.3f %+6.3f" $stream [llength $offsets] $low $high]
      if {max(-$low, $high) > $tolerance} {
        fail [format "%s %s %s: %s registers lie %.3f ns from the %s mean, %.3f ns allowed" $corner $mode $extraction $stream [expr {max(-$low, $high)}] $clock $tolerance]
      }
    }
    note $row

    # spare flip-flops clocked from the SRAM branch, and how far they lead the register mean
    set leads {}
    dict for {name time} $arrival {
      if {[string match spare_*_flop* $name] && [on_sram_branch [$block findInst $name]]} {
        lappend leads [list [expr {$mean - $time}] $name]
      }
    }
    if {[llength $leads]} {
      set leads [lsort -real -index 0 $leads]
      note [format "%-16s %-5s %-8s %-8s %d spare flip-flops on the SRAM branch lead the register mean by %.3f to %.3f ns, the most %s" \
        $corner $mode $extraction $clock [llength $leads] [lindex $leads 0 0] [lindex $leads end 0] [lindex $leads end 1]]
    }

    # every spare flip-flop's arrival against the register mean, for a metal fix that takes one
    set offsets {}
    dict for {name time} $arrival {
      if {[string match spare_*_flop* $name]} {
        lappend offsets [list [expr {$time - $mean}] $name]
      }
    }
    if {[llength $offsets]} {
      set offsets [lsort -real -index 0 $offsets]
      note [format "%-16s %-5s %-8s %-8s %d spare flip-flops arrive %+.3f to %+.3f ns from the register mean, the earliest %s, the latest %s" \
        $corner $mode $extraction $clock [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [lindex $offsets 0 1] [lindex $offsets end 1]]
    }

    # Register clock pins are reported, not judged, because sign-off holds them to the limit at
    # the typical corner alone. It judges no SRAM clock pin, so these are held to the same limit
    # here, at every corner.
    if {$sram_slew > $clock_slew_limit} {
      fail [format "%s %s %s: %s slew at an SRAM clock pin %.0f ps, %.0f ps allowed" $corner $mode $extraction $clock \
        [expr {1000 * $sram_slew}] [expr {1000 * $clock_slew_limit}]]
    }
  }

  # every pin of each clock's tree, from its port through buffers and clock gates to the register
  # and SRAM clock pins
  set kind_of {}
  set clocks_of {}
  set objects {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set loads [list $source port]
      while {[llength $loads]} {
        set loads [lassign $loads pin kind]
        set pin_name [get_full_name $pin]
        if {[dict exists $clocks_of $pin_name] && $name in [dict get $clocks_of $pin_name]} {
          continue
        }
        dict set kind_of $pin_name $kind
        dict lappend clocks_of $pin_name $name
        dict set objects $pin_name $pin
        if {$kind eq "port"} {
          set fanout [get_nets -of_objects $source]
        } elseif {$kind in {gate_clock buffer_input}} {
          set output_kind [dict get {gate_clock gate_output buffer_input buffer_output} $kind]
          foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            lappend loads $output $output_kind
          }
          continue
        } elseif {$kind in {gate_output buffer_output}} {
          set fanout [get_nets -of_objects $pin]
        } else {
          continue
        }
        foreach net $fanout {
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set ref [get_property $cell ref_name]
            set library_cell [get_lib_cells -of_objects $cell]
            if {[string match sg13g2_*lgcp_* $ref]} {
              if {[get_property $load lib_pin_name] ne "CLK"} {
                fail "$corner $mode $extraction: $name reaches [get_full_name $load], not the clock pin of its clock gate"
                continue
              }
              lappend loads $load gate_clock
            } elseif {[get_property $load is_register_clock]} {
              lappend loads $load [expr {[string match RM_IHPSG13_* $ref] ? "sram" : "register"}]
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
              lappend loads $load buffer_input
            } else {
              fail "$corner $mode $extraction: $name reaches [get_full_name $load] of a $ref, neither a buffer, a clock gate nor a register"
            }
          }
        }
      }
    }
  }

  # worst transition by kind of pin, in ps, judged against the limit of each pin's clock
  set kinds {
    port "clock ports"
    gate_clock "clock gate clock pins"
    gate_output "clock gate outputs"
    buffer_input "tree buffer inputs"
    buffer_output "tree buffer outputs"
    register "register clock pins"
    sram "SRAM clock pins"
  }
  if {![dict size $clock_transition]} {
    puts "$corner $mode $extraction: the constraints set no clock transition limit, so the tree's pins are reported alone"
  }

  # the tightest limit of the clocks through a pin, or none
  proc pin_transition_limit {pin_name} {
    set limits {}
    foreach clock [dict get $::clocks_of $pin_name] {
      if {[dict exists $::clock_transition $clock]} {
        lappend limits [dict get $::clock_transition $clock]
      }
    }
    expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}
  }

  set table [open $check_dir/transition.txt a]
  dict for {kind label} $kinds {
    set count 0
    set worst -1.0
    set worst_pin ""
    set over {}
    dict for {pin_name pin_kind} $kind_of {
      if {$pin_kind ne $kind} {
        continue
      }
      incr count
      set transition [get_property [dict get $objects $pin_name] slew_max]
      if {$transition > $worst} {
        set worst $transition
        set worst_pin $pin_name
      }
      set limit [pin_transition_limit $pin_name]
      if {$limit ne "" && $transition > $limit} {
        lappend over [list $transition $pin_name $limit]
      }
    }
    if {!$count} {
      set row [format "%-16s %-5s %-8s %-22s %6d %9s %9s %6s" $corner $mode $extraction $label 0 - - -]
    } else {
      set limit [pin_transition_limit $worst_pin]
      set row [format "%-16s %-5s %-8s %-22s %6d %9.1f %9s %6s  %s (%s)" $corner $mode $extraction $label $count [expr {1000 * $worst}] \
        [expr {$limit eq "" ? "-" : round(1000 * $limit)}] [expr {[dict size $clock_transition] ? [llength $over] : "-"}] \
        $worst_pin [join [dict get $clocks_of $worst_pin] ,]]
    }
    puts $row
    puts $table $row
    if {[llength $over]} {
      lassign [lindex [lsort -real -decreasing -index 0 $over] 0] transition pin_name limit
      fail [format "%s %s %s: %d %s above the clock transition limit, the worst %.1f ps at %s, %.0f ps allowed" \
        $corner $mode $extraction [llength $over] $label [expr {1000 * $transition}] $pin_name [expr {1000 * $limit}]]
    }
  }
  close $table
  finish
  exit
}

# size and utilization, the standard cells without fill over the core outside the SRAMs
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
note [format "die %.1f x %.1f um, core %.1f x %.1f um, %d SRAMs, standard cells %.0f um2, utilization %.1f %%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [llength $macros] [expr {$cell_area / $dbu / $dbu}] $utilization]
if {[info exists ::env(CHECK_SHARE_CEILING)] && $::env(CHECK_SHARE_CEILING) ne "" && $utilization > $::env(CHECK_SHARE_CEILING)} {
  fail [format "utilization %.1f %% above the %s %% that routed clean" $utilization $::env(CHECK_SHARE_CEILING)]
}

# layers: nothing of the block on the chip's own layer and no signal above Metal5
set forbidden $::env(FORBIDDEN_LAYER)
set top_signal [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set found {}

proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [[$via getTopLayer] getRoutingLevel]
}

foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [via_layers $via] bottom top level
        set layers [list $bottom $top]
      } else {
        set layers [[$sbox getTechLayer] getName]
        set level [[$sbox getTechLayer] getRoutingLevel]
      }
      if {$forbidden in $layers} {
        dict incr found "special wire of [$net getName] on $forbidden"
      }
      if {$signal && $level > $top_signal} {
        dict incr found "special wire of [$net getName] on [lindex $layers end]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      lassign [via_layers [$decoder getTechVia]] bottom top level
      set layers [list $bottom $top]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      lassign [via_layers [$decoder getVia]] bottom top level
      set layers [list $bottom $top]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      set layers [[$decoder getLayer] getName]
      set level [[$decoder getLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$forbidden in $layers} {
      dict incr found "wire of [$net getName] on $forbidden"
    }
    if {$signal && $level > $top_signal} {
      dict incr found "signal wire of [$net getName] on [lindex $layers end]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $forbidden} {
        dict incr found "pin [$bterm getName] on $forbidden"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $forbidden} {
    dict incr found "obstruction on $forbidden"
  }
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq $forbidden} {
    dict incr found "metal fill on $forbidden"
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $forbidden} {
      dict incr found "cell $name draws on $forbidden"
      break
    }
  }
}
dict for {text count} $found {
  fail "$text ($count shapes)"
}
note "layers: [dict size $found] kinds of shape on $forbidden or of signal above Metal5"

# pins: the streams on the south edge in the listed order, all other signals on the west edge
set file [open $flow_dir/pins_south.txt]
set south [split [string trim [read $file]] \n]
close $file
set placed {south 0 west 0}
set last_x -1

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return ""
  }
  lindex [$bpin getBoxes] 0
}

foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "south pin $name is not a port"
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "" || [$box yMin] != [$die yMin]} {
    fail "pin $name is not on the south edge"
    continue
  }
  if {[$box xMin] <= $last_x} {
    fail "south pin $name is out of order"
  }
  set last_x [$box xMin]
  dict incr placed south
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $south} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "" || [$box xMin] != [$die xMin]} {
    fail "pin [$bterm getName] is not on the west edge"
    continue
  }
  dict incr placed west
}
note "pins: [dict get $placed south] south in order, [dict get $placed west] west"
finish
