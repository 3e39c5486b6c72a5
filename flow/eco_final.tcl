set flow_dir [file normalize [file dirname [info script]]]
set results_dir [file normalize $::env(PNR_DIR)]
source $flow_dir/extract.tcl
set_thread_count $::env(THREADS)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# libraries of the hand-off views
# The stages before this one time the cells with the kit's Liberty, on which the worst paths of
# release 2.1's second revision read 0.13 to 0.29 ns slower than on the flow platform's Liberty that
# sign-off and the hand-off views read. This stage reads the platform's, so that it repairs and
# reports what the views will show. The SRAMs are the kit's, as in the views.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}
set corners {slow_1p08V_125C fast_1p32V_m40C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_lib_dir/${sram}_[string map {m40C m55C} $corner].lib
  }
}

# the database of the routed rounds stays beside the result
foreach extension {odb def v} {
  file rename -force $results_dir/5_3_eco.$extension $results_dir/5_3_eco_rounds.$extension
}
read_db $results_dir/5_3_eco_rounds.odb
set block [ord::get_db_block]

# settings of the routed stages
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer share} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $share
}
if {[setting OPEN_NETS_SCRIPT ""] ne ""} {
  source $::env(OPEN_NETS_SCRIPT)
}

# parasitics as the hand-off views extract them
proc read_parasitics {} {
  global results_dir corners extract_scales
  set scales {}
  foreach corner $corners {
    dict set scales $corner [dict get $extract_scales $corner]
  }
  set files [write_corner_spefs $results_dir/5_3_eco_final $scales]
  read_corner_spefs $results_dir/5_3_eco_final $corners
  foreach file $files {
    file delete $file
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick as they are read, so they are read after the wires.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    get_property $end slack
  }]
  if {![llength $slacks]} {
    return ""
  }
  tcl::mathfunc::min {*}$slacks
}

if {[worst max] eq "" || [worst min] eq ""} {
  error "the constraints of $::env(SDC) time no setup or no hold check"
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# cell, placement and pins of every signal net
proc connections {} {
  set result {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# clock drivers
# The tree builder aims at the register clock pins alone. With ECO_FINAL_CLOCK_SLEW set, every pin of
# the clock trees (tree buffers, clock gates' clock pins, registers, SRAMs) above it at the slow
# corner has its driver sized up one step, so that the constraints' clock transition limit holds
# at every pin.
proc larger_cell {master} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set next [expr {2 * $size}]
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

proc slow_clock_drivers {target} {
  set drivers {}
  set seen {}
  set nets {}
  foreach port {core_clk cfg_clk} {
    lappend nets [[$::block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set terminal [[$iterm getMTerm] getName]
        set pin [get_pins -quiet [$inst getName]/$terminal]
        if {[llength $pin] != 1} {
          incr ::clock_pins_unfound
        } elseif {$driver ne "" && [get_property $pin slew_max] > $target} {
          dict set drivers [$driver getName] 1
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
            ([string match sg13g2_*lgcp_* $master] && $terminal eq "CLK")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $drivers]
}
set clock_pins_unfound 0

set clock_slew [setting ECO_FINAL_CLOCK_SLEW ""]

# SRAM inputs
# On one net of the second revision's layout (a buf_2 driving five mask pins of an SRAM through
# 0.19 pF) sign-off's extraction read a 0.98 ns edge where this stage read one under the SRAM's
# 0.595 ns limit. With ECO_FINAL_MACRO_SLEW set, the driver of every SRAM input above it at the
# slow corner takes the next size.
proc slow_macro_drivers {target} {
  set drivers {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        incr ::clock_pins_unfound
        continue
      }
      if {[get_property $pin slew_max] <= $target} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $drivers]
}
set macro_slew [setting ECO_FINAL_MACRO_SLEW ""]

# drivers that OpenSTA found over a slew limit before this stage (flow/slew_drivers.tcl)
set slew_drivers {}
if {[setting ECO_FINAL_SLEW_DRIVERS ""] ne ""} {
  set channel [open $::env(ECO_FINAL_SLEW_DRIVERS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} {
      error "slew driver $name is not in the database"
    }
    lappend slew_drivers $name
  }
  close $channel
}

# late capture clocks
# In release 2.2's second revision the last endpoints under the setup margin are registers whose
# data comes through carry chains of one-drive cells, or one long wire, while the paths that they
# launch keep 0.7 to 4.9 ns. With
# ECO_FINAL_USEFUL_SKEW set (the most delay to add, in ns), each register whose data pin misses the
# margin takes buffers ahead of its clock pin, one at a time, until its clock arrives late enough at
# the slow corner for its slack to reach the margin and ECO_FINAL_USEFUL_SKEW_AIM more, as far as
# the paths that it launches keep the margin. Other sinks of its leaf keep their clock. The buffers
# are asked for at the register, but the rows there are full, and the repairs' legalizer puts them
# where it finds room. The rounds below time them on the new wires, repair hold and slew, and add
# buffers again where a register still misses; each buffer is a tree buffer to the clock checks.
# The limit holds for one round's estimate, not for a register's total, and hold is left to the
# rounds' repair (Design review, items S2 to S4).
# Logic cells near a point whose every output keeps a wide setup margin, unlocked so that the
# legalizer can shift them to make room for a new cell there; spare cells, clock cells, late clock
# buffers and cells on tight paths stay where they are.
proc free_neighbours {x y new_cell} {
  set radius [expr {[setting ECO_FINAL_USEFUL_SKEW_FREE 0] * [$::block getDbUnitsPerMicron]}]
  set wide [setting ECO_FINAL_USEFUL_SKEW_FREE_SLACK 1.0]
  set freed {}
  if {$radius <= 0} {
    return $freed
  }
  foreach cell [$::block getInsts] {
    if {$cell eq $new_cell || [$cell getPlacementStatus] ne "LOCKED" || [[$cell getMaster] isBlock] ||
        [$cell isDoNotTouch] || [string match spare_* [$cell getName]] || [string match late_clock* [$cell getName]]} {
      continue
    }
    lassign [$cell getLocation] cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) > $radius} {
      continue
    }
    set keep 1
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set keep 1
        break
      }
      if {![$term isOutputSignal]} {
        continue
      }
      set keep 0
      if {$net eq "NULL"} {
        set keep 1
        break
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$cell getName]]/[[$term getMTerm] getName]]
      set slack [expr {[llength $pin] == 1 ? [get_property $pin slack_max] : ""}]
      if {$slack eq "" || $slack < $wide} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      $cell setPlacementStatus PLACED
      lappend freed $cell
    }
  }
  return $freed
}

# weak drivers
# The rounds' repairs add buffers but leave the cells that were there at their size. With
# ECO_FINAL_WEAK_DRIVER_DELAY set, a cell of drive 1 or 2 on a path under the setup margin whose own
# delay at the slow corner is longer than that takes the drive of 4. It is legalized at once among
# neighbours that keep a wide margin, and keeps its master, place and orientation where it would
# move further than ECO_FINAL_CLOCK_MOVE um. In release 2.3's base revision a one-drive inverter
# took 0.87 ns on 181 fF of the load unit's write data to an SRAM.
proc weak_drivers {limit margin} {
  set names {}
  foreach end [find_timing_paths -path_delay max -scenes slow_1p08V_125C -group_path_count 1000 \
      -unique_paths_to_endpoint -slack_max $margin] {
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > $limit} {
        dict set names [get_full_name [get_property $pin instance]] [format "%.3f" [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
  }
  set lines {}
  dict for {name delay} $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_\w+)_[12]$} [$master getName] -> stem] || [[ord::get_db] findMaster ${stem}_4] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst swapMaster [[ord::get_db] findMaster ${stem}_4]
    set freed [free_neighbours $x $y $inst]
    set places [lmap cell $freed {list [$cell getOrient] [$cell getLocation]}]
    $inst setPlacementStatus PLACED
    detailed_placement
    lassign [$inst getLocation] new_x new_y
    set moved [expr {double(abs($new_x - $x) + abs($new_y - $y)) / [$::block getDbUnitsPerMicron]}]
    if {$moved > [setting ECO_FINAL_CLOCK_MOVE 10]} {
      $inst swapMaster $master
      $inst setOrient $orient
      $inst setLocation $x $y
      foreach cell $freed place $places {
        $cell setOrient [lindex $place 0]
        $cell setLocation {*}[lindex $place 1]
      }
      lappend lines [format "  %s %s %s ns: left as it is, it would move %.0f um" $name [$master getName] $delay $moved]
    } else {
      lappend lines [format "  %s %s %s ns: to %s_4, moved %.0f um" $name [$master getName] $delay $stem $moved]
    }
    $inst setPlacementStatus LOCKED
    foreach cell $freed {
      $cell setPlacementStatus LOCKED
    }
  }
  return [concat [list [format "weak drivers on paths under %.3f ns: %d" $margin [llength $lines]]] $lines]
}
set weak_driver_delay [setting ECO_FINAL_WEAK_DRIVER_DELAY ""]

# clock drivers that sizing cannot mend
# With ECO_FINAL_CLOCK_DRIVER_BUFFER=1, a clock driver over the limit that has no larger size, as a
# clock gate, or whose larger size would move it, takes a buf_16 beside it that drives its loads.
# It is legalized at once and taken out again where it would land further than
# ECO_FINAL_CLOCK_DRIVER_REACH um away, which is short beside the wire that it drives. In release
# 2.3's second revision a clock gate of the load unit, of one size, drove its tree's root through a
# long wire with a 0.75 ns edge at the slow corner, and the nearest free site was 19 um away.
proc clock_driver_buffer {name} {
  if {[string match clock_driver_* $name]} {
    return "clock driver $name takes no buffer: it is one"
  }
  set inst [$::block findInst $name]
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output $term
    }
  }
  if {$output eq "" || [[$output getNet] isDoNotTouch]} {
    return "clock driver $name takes no buffer: no output net that may change"
  }
  set net [$output getNet]
  set loads {}
  set load_term ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set load_term $term
      lappend loads [get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]]
    }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    return "clock driver $name takes no buffer: its net reaches a port or has no load"
  }
  set microns [$::block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  incr ::clock_pin_count
  set buffer_name clock_driver_$::clock_pin_count
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name $buffer_name \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
  set buffer [[[$load_term getNet] getFirstOutput] getInst]
  set freed [free_neighbours $x $y $buffer]
  detailed_placement
  foreach cell $freed {
    $cell setPlacementStatus LOCKED
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set moved [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $microns}]
  if {$moved > [setting ECO_FINAL_CLOCK_DRIVER_REACH 40]} {
    set branch [$load_term getNet]
    foreach term [$branch getITerms] {
      if {[$term getInst] ne $buffer} {
        $term disconnect
        $term connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    return [format "clock driver %s takes no buffer: it would land %.0f um away" $name $moved]
  }
  $buffer setPlacementStatus LOCKED
  lappend ::late_buffers $buffer
  return [format "clock driver %s: buffer %s %.0f um away drives its %d loads" $name [$buffer getName] $moved [llength $loads]]
}

# A tree buffer that sizing would move and whose loads lie far from it goes to them instead: the
# tree builder put the root of a gated branch of the load unit beside its gate, 330 um from its six
# registers at the SRAMs, and the buffer under it drove 943 um of wire with a 0.32 ns edge. It is
# legalized at once and put back where it lands further than ECO_FINAL_CLOCK_DRIVER_REACH um from
# the middle of its loads.
proc clock_driver_move {name} {
  set inst [$::block findInst $name]
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output $term
    }
  }
  if {$output eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  set xs {}
  set ys {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  set microns [$::block getDbUnitsPerMicron]
  set aim_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set aim_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x y
  set far [expr {double(abs($aim_x - $x) + abs($aim_y - $y)) / $microns}]
  if {$far < 100} {
    return ""
  }
  set reach [setting ECO_FINAL_CLOCK_DRIVER_REACH 40]
  $inst setLocation $aim_x $aim_y
  $inst setPlacementStatus PLACED
  set freed [free_neighbours $aim_x $aim_y $inst]
  set places [lmap cell $freed {$cell getLocation}]
  detailed_placement
  lassign [$inst getLocation] new_x new_y
  set off [expr {double(abs($new_x - $aim_x) + abs($new_y - $aim_y)) / $microns}]
  if {$off > $reach} {
    $inst setLocation $x $y
    foreach cell $freed place $places {
      $cell setLocation {*}$place
    }
    set line [format "clock driver %s stays: %.0f um from its loads, the nearest site there %.0f um off" $name $far $off]
  } else {
    set line [format "clock driver %s moved %.0f um to its loads" $name $far]
  }
  $inst setPlacementStatus LOCKED
  foreach cell $freed {
    $cell setPlacementStatus LOCKED
  }
  return $line
}
set clock_driver_moves [expr {[setting ECO_FINAL_CLOCK_DRIVER_MOVE 0] == 1}]
set clock_driver_buffers [expr {[setting ECO_FINAL_CLOCK_DRIVER_BUFFER 0] == 1}]

proc late_capture_clocks {aim margin limit} {
  global late_spent late_buffers
  set bounded [expr {[setting ECO_FINAL_USEFUL_SKEW_BOUNDS 0] == 1}]
  set hold_margin [setting ECO_FINAL_HOLD_MARGIN 0.05]
  set reach [setting ECO_FINAL_USEFUL_SKEW_REACH 150]
  set wire_cap [setting ECO_FINAL_USEFUL_SKEW_WIRE_CAP 1.45e-4]
  set outputs [all_outputs]
  set slow slow_1p08V_125C
  set buffer_master sg13g2_buf_1
  set most_buffers 4
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes $slow -group_path_count 100000 \
      -unique_paths_to_endpoint -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set microns [$::block getDbUnitsPerMicron]
  set delayed 0
  set buffers 0
  set skipped 0
  set lines {}
  foreach row $ends {
    lassign $row end slack
    set name [file dirname $end]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [file tail $end] ne "D" || [$inst findITerm CLK] eq "NULL" ||
        [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      lappend lines [format "  %s %+.3f: not a register data pin that may move its clock" $end $slack]
      incr skipped
      continue
    }
    set clock [get_pins $name/CLK]

    # bounded: no port register, crossing or synchronizer stage, whose lateness the port or the
    # crossing takes, no more lateness than the hold slack of the data and scan inputs leaves, and
    # the limit over all rounds
    set spent 0.0
    set hold_room $limit
    if {$bounded} {
      set data_path [lindex [find_timing_paths -path_delay max -to [get_pins $name/D]] 0]
      set crossing [expr {[get_full_name [get_property $data_path startpoint_clock]] ne
        [get_full_name [get_property $data_path endpoint_clock]]}]
      if {$crossing || [string match *sync* $name] ||
          [llength [find_timing_paths -path_delay max -from $clock -to $outputs]]} {
        lappend lines [format "  %s %+.3f: a port register, crossing or synchronizer stage" $end $slack]
        incr skipped
        continue
      }
      if {[dict exists $late_spent $name]} {
        set spent [dict get $late_spent $name]
      }
      foreach input {D SCD} {
        if {[$inst findITerm $input] eq "NULL"} {
          continue
        }
        set hold [worst min -to [get_pins $name/$input]]
        if {$hold ne ""} {
          set hold_room [expr {min($hold_room, $hold - $hold_margin)}]
        }
      }
    }
    set launched [worst max -scenes $slow -from $clock]
    set need [expr {$aim - $slack}]
    set room [expr {$launched eq "" ? $limit : $launched - $margin}]
    set delay [expr {min($need, $limit - $spent, $room, $hold_room)}]
    if {$delay < 0.01} {
      lappend lines [format "  %s %+.3f: its own paths keep %s ns, its hold %.3f ns, %.3f ns spent" \
        $end $slack $launched $hold_room $spent]
      incr skipped
      continue
    }
    set start [get_property $clock arrival_max_rise]
    lassign [$inst getLocation] x y
    set added 0
    set far ""
    while {$added < $most_buffers && [get_property $clock arrival_max_rise] < $start + $delay} {
      insert_buffer -buffer_cell $buffer_master -load_pins $clock \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name late_clock_${buffers}

      # bounded: the buffer is legalized at once and its new wire to the register timed as a load
      # of the platform's clock wire, since the timer sees no wire on a net that has not been
      # routed; where the rows near the register are full it is taken out again
      if {$bounded} {
        set branch [[$inst findITerm CLK] getNet]
        set buffer [[$branch getFirstOutput] getInst]
        set freed [free_neighbours $x $y $buffer]
        detailed_placement
        foreach cell $freed {
          $cell setPlacementStatus LOCKED
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $microns}]
        set_load [expr {$distance * $wire_cap}] [get_nets [$branch getName]]
        if {$distance > $reach} {
          set leaf [[$buffer findITerm A] getNet]
          set pin [$inst findITerm CLK]
          $pin disconnect
          $pin connect $leaf
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $branch
          set far [format ", the next %.0f um away" $distance]
          break
        }

        # held before the next one is legalized, which in release 2.3's second revision moved the
        # first buffer of a register 274 um and left a 295 ps clock edge
        $buffer setPlacementStatus LOCKED
      }
      incr added
      incr buffers
    }
    if {$added == 0} {
      lappend lines [format "  %s %+.3f: no free site within %.0f um%s" $end $slack $reach $far]
      incr skipped
      continue
    }
    set late [expr {[get_property $clock arrival_max_rise] - $start}]
    dict set late_spent $name [expr {$spent + $late}]
    if {$bounded} {
      set branch [[$inst findITerm CLK] getNet]
      for {set n 0} {$n < $added} {incr n} {
        set buffer [[$branch getFirstOutput] getInst]
        $buffer setPlacementStatus LOCKED
        lappend late_buffers $buffer
        set branch [[$buffer findITerm A] getNet]
      }
    }
    lappend lines [format "  %s %+.3f: %d buffers, clock %.3f ns later, its own paths kept %s ns%s" \
      $end $slack $added $late $launched $far]
    incr delayed
  }
  return [concat [list [format "late capture clocks: %d registers under %.3f ns, %d delayed by %d buffers, %d left" \
    [llength $ends] $margin $delayed $buffers $skipped]] $lines]
}

# register clock pins
# A tree buffer that drives a long wire to a register far from the other sinks of its leaf leaves a
# slow edge at that register, which sizing the driver hardly mends, since the wire's resistance
# sets it. With ECO_FINAL_REGISTER_CLOCK_SLEW set, each register clock pin above it at the slow
# corner takes a buffer of its own, where its data and scan inputs keep the hold room for the
# buffer's delay and its own paths the setup room. The buffer's delay is taken as 0.15 ns for setup;
# hold, timed at the fast corner, may take ECO_FINAL_REGISTER_CLOCK_HOLD_DELAY instead, where a
# buf_4 beside its register takes about a third of that. The buffer is legalized at once, beside the
# register (within ECO_FINAL_REGISTER_CLOCK_REACH um) or else where neither part of the wire from
# the leaf is longer than 0.6 of the wire as routed, and is taken out otherwise. In release 2.3's
# second revision such a register lies in the channel between two SRAM rows, with its leaf on the
# far side of the lower SRAM and the channel full.
proc slow_register_pins {target} {
  set names {}
  foreach inst [$::block getInsts] {
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL" || [[$inst getMaster] isBlock] ||
        [$inst isDoNotTouch] || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    if {[llength $clock] != 1} {
      incr ::clock_pins_unfound
    } elseif {[get_property $clock slew_max] > $target} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc clock_pin_buffers {names} {
  set hold_margin [setting ECO_FINAL_HOLD_MARGIN 0.05]
  set setup_margin [setting ECO_FINAL_SETUP_MARGIN 0.1]
  set reach [setting ECO_FINAL_REGISTER_CLOCK_REACH 20]
  set delay 0.15
  set hold_delay [setting ECO_FINAL_REGISTER_CLOCK_HOLD_DELAY $delay]
  set microns [$::block getDbUnitsPerMicron]
  set lines {}
  set slews [lmap name $names {get_property [get_pins [string map {[ \\[ ] \\]} $name]/CLK] slew_max}]
  foreach name $names slew $slews {
    set inst [$::block findInst $name]
    set clock_term [$inst findITerm CLK]
    set pattern [string map {[ \\[ ] \\]} $name]
    set clock [get_pins $pattern/CLK]
    set room 1e6
    foreach input {D SCD} {
      if {[$inst findITerm $input] ne "NULL"} {
        set hold [worst min -to [get_pins $pattern/$input]]
        if {$hold ne ""} {
          set room [expr {min($room, $hold - $hold_margin)}]
        }
      }
    }
    set launched [worst max -from $clock]
    if {$room < $hold_delay || ($launched ne "" && $launched - $setup_margin < $delay)} {
      lappend lines [format "  %s/CLK %.3f ns: its hold keeps %.3f ns, its own paths %s ns" $name $slew $room $launched]
      continue
    }
    # beside the register, or else halfway along the wire from the leaf, where the buffer still
    # splits the wire into two shorter ones
    lassign [$inst getLocation] x y
    lassign [[[[$clock_term getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    set span [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $microns}]
    set wire [[$clock_term getNet] getWire]
    set length [expr {$wire eq "NULL" ? $span : max($span, double([odb::dbWire_getLength $wire]) / $microns)}]
    set placed ""
    foreach {aim_x aim_y} [list $x $y [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] {
      incr ::clock_pin_count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock -buffer_name clock_pin_$::clock_pin_count \
        -location [list [expr {double($aim_x) / $microns}] [expr {double($aim_y) / $microns}]]
      set branch [$clock_term getNet]
      set buffer [[$branch getFirstOutput] getInst]
      set freed [free_neighbours $aim_x $aim_y $buffer]
      detailed_placement
      foreach cell $freed {
        $cell setPlacementStatus LOCKED
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $microns}]
      set feed [expr {double(abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)) / $microns}]
      if {$distance <= $reach || max($distance, $feed) <= 0.6 * $length} {
        set placed $buffer
        break
      }
      set leaf [[$buffer findITerm A] getNet]
      $clock_term disconnect
      $clock_term connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
    }
    if {$placed eq ""} {
      lappend lines [format "  %s/CLK %.3f ns: no free site within %.0f um or on the way from its leaf, %.0f um of wire" \
        $name $slew $reach $length]
      continue
    }
    $placed setPlacementStatus LOCKED
    lappend ::late_buffers $placed
    lappend lines [format "  %s/CLK %.3f ns: buffer %s %.0f um away, %.0f um from its leaf, %.0f um of wire" \
      $name $slew [$placed getName] $distance $feed $length]
  }
  return [concat [list [format "register clock pins over their limit: %d" [llength $names]]] $lines]
}
set register_clock_slew [setting ECO_FINAL_REGISTER_CLOCK_SLEW ""]
set clock_pin_count 0

set useful_skew [setting ECO_FINAL_USEFUL_SKEW ""]
set late_spent [dict create]
set late_buffers {}
set bounded [expr {[setting ECO_FINAL_USEFUL_SKEW_BOUNDS 0] == 1}]
set clock_move [setting ECO_FINAL_CLOCK_MOVE 10]

# repair rounds
# Each repair runs only where its own margin or limit is missed. Hold repair otherwise pads ends that
# meet hold narrowly, and design repair buffers nets inside its margin, and the wires of such cells
# couple to paths that had slack: in release 2.1's second revision the first routed round took
# 0.68 ns from the load unit's handshake path so. A net is routed again when its pins, or a cell or
# place on it, changed.
set setup_margin [setting ECO_FINAL_SETUP_MARGIN 0.1]
set hold_margin [setting ECO_FINAL_HOLD_MARGIN 0.05]
set rounds [setting ECO_FINAL_ROUNDS 3]
set skew_aim [expr {$setup_margin + [setting ECO_FINAL_USEFUL_SKEW_AIM 0.03]}]
set round_lines {}
for {set round 1} {$round <= $rounds} {incr round} {
  set setup [worst max]
  set hold [worst min]
  set limits [limit_violations]
  set clock_drivers [expr {$clock_slew eq "" ? {} : [slow_clock_drivers $clock_slew]}]
  set tree_drivers $clock_drivers
  if {$macro_slew ne ""} {
    lappend clock_drivers {*}[slow_macro_drivers $macro_slew]
  }
  if {$round == 1} {
    lappend clock_drivers {*}$slew_drivers
  }
  set clock_drivers [lsort -unique $clock_drivers]
  set slow_registers [expr {$bounded && $register_clock_slew ne "" ? [slow_register_pins $register_clock_slew] : {}}]
  if {$clock_pins_unfound} {
    error "$clock_pins_unfound clock tree pins not found by the timer"
  }
  set state [format "setup %+.3f ns, hold %+.3f ns, %d pins over their slew or capacitance limit, %d drivers to size up" \
    $setup $hold $limits [llength $clock_drivers]]
  if {$bounded && $register_clock_slew ne ""} {
    append state [format ", %d register clock pins over %.3f ns" [llength $slow_registers] $register_clock_slew]
  }
  if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0 && ![llength $clock_drivers] &&
      ![llength $slow_registers]} {
    lappend round_lines "round $round: $state, nothing to repair"
    break
  }

  # placed cells stay where they are, so that only new cells move
  set before [connections]
  set count [llength [$block getInsts]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  # late capture clocks in all but the last two rounds, which repair what they leave
  if {$useful_skew ne "" && $round < $rounds - 1 && $setup < $setup_margin} {
    set skew_lines [late_capture_clocks $skew_aim $setup_margin $useful_skew]
    puts [join $skew_lines \n]
    lappend round_lines {*}$skew_lines
  }
  foreach name $clock_drivers {
    set inst [$block findInst $name]
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$larger eq "" || [$inst isDoNotTouch]} {
      puts "clock driver $name cannot be sized up"
      if {$bounded && $clock_driver_buffers && ![$inst isDoNotTouch] && $name in $tree_drivers} {
        set line [clock_driver_buffer $name]
        puts $line
        lappend round_lines $line
      }
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $larger]

    # bounded: a driver is not sized up where its own input would then miss the limit, as behind a
    # clock gate of one size, whose edge and delay would grow for the whole branch
    set input [get_pins -quiet [string map {[ \\[ ] \\]} $name]/A]
    if {$bounded && $clock_slew ne "" && [llength $input] == 1 && [get_property $input slew_max] > $clock_slew} {
      $inst swapMaster $master
      puts [format "clock driver %s left as it is: sized up, its input would take %.3f ns" $name [get_property $input slew_max]]
      continue
    }

    # bounded: the larger driver is legalized at once among neighbours that keep a wide margin. In
    # release 2.3's base revision the legalizer otherwise put a branch root of the multiplier lanes
    # 630 um from its clock gate and its leaves, which gave the gate a 0.75 ns edge, so a driver that
    # would move further than ECO_FINAL_CLOCK_MOVE um keeps its size and place.
    if {$bounded} {
      lassign [$inst getLocation] x y
      set freed [free_neighbours $x $y $inst]
      set places [lmap cell $freed {$cell getLocation}]
      $inst setPlacementStatus PLACED
      detailed_placement
      lassign [$inst getLocation] new_x new_y
      set moved [expr {double(abs($new_x - $x) + abs($new_y - $y)) / [$block getDbUnitsPerMicron]}]
      if {$moved > $clock_move} {
        $inst swapMaster $master
        $inst setLocation $x $y
        foreach cell $freed place $places {
          $cell setLocation {*}$place
        }
        puts [format "clock driver %s left as it is: sized up, it would move %.0f um" $name $moved]
        set line ""
        if {$clock_driver_moves && $name in $tree_drivers} {
          set line [clock_driver_move $name]
          if {$line ne ""} {
            puts $line
            lappend round_lines $line
          }
        }
        if {$clock_driver_buffers && $name in $tree_drivers && ![string match "* moved *" $line]} {
          $inst setPlacementStatus LOCKED
          set line [clock_driver_buffer $name]
          puts $line
          lappend round_lines $line
        }
      }
      $inst setPlacementStatus LOCKED
      foreach cell $freed {
        $cell setPlacementStatus LOCKED
      }
      continue
    }
    $inst setPlacementStatus PLACED
  }
  if {$bounded && $weak_driver_delay ne "" && $setup < $setup_margin} {
    set weak_lines [weak_drivers $weak_driver_delay $setup_margin]
    puts [join $weak_lines \n]
    lappend round_lines {*}$weak_lines
  }
  if {[llength $slow_registers] && $round < $rounds} {
    set pin_lines [clock_pin_buffers $slow_registers]
    puts [join $pin_lines \n]
    lappend round_lines {*}$pin_lines
  }
  if {$limits > 0} {
    repair_design
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  detailed_placement
  foreach inst [concat $locked $late_buffers] {
    $inst setPlacementStatus PLACED
  }
  set late_buffers {}

  set touched 0
  dict for {name pins} [connections] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental
  global_connect
  set line [format "round %d: %s; %+d cells, %d nets routed again" $round $state \
    [expr {[llength [$block getInsts]] - $count}] $touched]
  puts $line
  lappend round_lines $line
  if {$touched == 0} {
    break
  }

  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_3_eco_final_drc.rpt -verbose 1
  if {[info commands route_open_nets] ne ""} {
    route_open_nets $results_dir/reports/5_3_eco_final_wiring.rpt
  }
  read_parasitics
}

# bounded: the timer gives a constant no edge, so the tied test pins of the SRAMs, which the
# repairs may have left on one long net from a small driver, are judged by length here; the driver
# of such a net gets one drive step for each 100 um that the net spans. With
# ECO_FINAL_UNTIMED_WIRE=1 the routed length counts where it is longer: in release 2.3's second
# revision a buf_4 drove 1,019 um of wire over a span of 388 um to four SRAM test pins, 0.62 ns at
# the slow corner against their 0.595 ns.
set untimed_by_wire [expr {[setting ECO_FINAL_UNTIMED_WIRE 0] == 1}]
if {$bounded} {
  set sized {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set macro 0
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[[[$term getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$macro || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/[[$driver getMTerm] getName]]
    set slack [expr {[llength $pin] == 1 ? [get_property $pin slack_max] : ""}]
    if {[string is double -strict $slack] && $slack < 1e6} {
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
    set wire [$net getWire]
    if {$untimed_by_wire && $wire ne "NULL"} {
      set span [expr {max($span, double([odb::dbWire_getLength $wire]) / [$block getDbUnitsPerMicron])}]
    }
    set master [[$inst getMaster] getName]
    while {[regexp {_(\d+)$} $master -> size] && $size * 100 < $span} {
      set larger [larger_cell $master]
      if {$larger eq ""} {
        break
      }
      set master $larger
    }
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend sized [format "%s to %s (%.0f um)" [$inst getName] $master $span]
    }
  }
  if {[llength $sized]} {
    detailed_placement
    puts "untimed drivers into the SRAMs sized up: [join $sized {, }]"
  }
}

# a round that ends with nothing to route may still have left a net of its repair without wires,
# and the report below times the wires as they end
if {[info commands route_open_nets] ne ""} {
  route_open_nets $results_dir/reports/5_3_eco_final_wiring.rpt
  read_parasitics
}

# bounded: the nets routed last can leave a clock pin over the limit, where a late clock's buffer
# drives a long wire; such buffers are sized up once more and their nets routed again. Other clock
# drivers were judged in the rounds.
if {$bounded && $clock_slew ne ""} {
  set last_drivers {}
  foreach name [slow_clock_drivers $clock_slew] {
    if {![string match late_clock* $name]} {
      continue
    }
    set inst [$block findInst $name]
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$larger eq "" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    set input [get_pins -quiet [string map {[ \\[ ] \\]} $name]/A]
    if {[llength $input] == 1 && [get_property $input slew_max] > $clock_slew} {
      $inst swapMaster $master
      continue
    }
    lappend last_drivers $name
  }
  set last_registers [expr {$register_clock_slew eq "" ? {} : [slow_register_pins $register_clock_slew]}]
  if {[llength $last_drivers] || [llength $last_registers]} {
    if {[llength $last_drivers]} {
      set line "last clock drivers sized up: [join $last_drivers {, }]"
      puts $line
      lappend round_lines $line
    }
    set before [connections]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $last_drivers [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend late_buffers $inst
      }
    }
    global_route -start_incremental
    if {[llength $last_registers]} {
      set pin_lines [clock_pin_buffers $last_registers]
      puts [join $pin_lines \n]
      lappend round_lines {*}$pin_lines
    }
    detailed_placement
    foreach inst $late_buffers {
      $inst setPlacementStatus PLACED
    }
    set late_buffers {}
    dict for {name pins} [connections] {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
      }
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
      -output_drc $results_dir/reports/5_3_eco_final_drc.rpt -verbose 1
    if {[info commands route_open_nets] ne ""} {
      route_open_nets $results_dir/reports/5_3_eco_final_wiring.rpt
    }
    read_parasitics
  }
}
check_placement -verbose
check_antennas -report_file $results_dir/reports/5_3_eco_final_antennas.rpt
write_db $results_dir/5_3_eco.odb
write_def $results_dir/5_3_eco.def
write_verilog $results_dir/5_3_eco.v

# timing of the result in both modes at both corners, on the extraction after the last routing
set report $results_dir/reports/5_3_eco_final.rpt
set channel [open $report w]
puts $channel "wce, 5_3_eco.odb after the final repair"
puts $channel "liberty: the flow platform's for the cells, the kit's for the SRAMs"
puts $channel [format "parasitics: the router's extraction with the LEF's via resistance, capacitance %s (slow) and %s (fast) times nominal" \
  [dict get $extract_scales slow_1p08V_125C] [dict get $extract_scales fast_1p32V_m40C]]
puts $channel [format "margins: setup %.3f ns, hold %.3f ns" $setup_margin $hold_margin]
puts $channel [join $round_lines \n]
puts $channel ""
close $channel

set modes [list func $::env(SDC) shift [setting SHIFT_SDC [file join [file dirname $::env(SDC)] wce_shift.sdc]]]
dict for {mode constraints} $modes {
  if {$mode ne "func"} {
    set_mode $mode
    read_sdc $constraints
    set_propagated_clock [all_clocks]
  }

  # worst slack of each path group, and of the paths into outputs, which the hand-off views time
  # without the clock credit of the reference register
  set channel [open $report a]
  puts $channel "worst slack by path group, $mode mode, ns"
  puts $channel [format "%-14s %-16s %8s %8s" group corner setup hold]
  set groups {}
  foreach group [sta::path_group_names] {
    set name [string map {" " _} $group]
    if {$name ni {unconstrained gated_clock}} {
      dict set groups $name [list -path_group [list $group]]
    }
  }
  dict set groups outputs [list -to [all_outputs]]
  dict for {group selection} $groups {
    foreach corner $corners {
      set row [format "%-14s %-16s" $group $corner]
      foreach side {max min} {
        set slack [worst $side -scenes $corner {*}$selection]
        if {$slack eq ""} {
          append row [format " %8s" -]
        } else {
          append row [format " %8.3f" $slack]
        }
      }
      puts $channel $row
    }
  }
  foreach corner $corners {
    set line [format "final %-5s %-16s setup %+.3f ns, hold %+.3f ns" $mode $corner [worst max -scenes $corner] \
      [worst min -scenes $corner]]
    puts $channel $line
    puts $line
  }
  puts $channel ""
  close $channel

  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 3 >> $report
  }
  report_checks -path_delay max -scenes slow_1p08V_125C -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -scenes fast_1p32V_m40C -format full_clock_expanded -digits 3 >> $report
  if {$mode eq "func"} {
    report_check_types -max_slew -max_capacitance -violators >> $report
  }
}
