set block [ord::get_db_block]

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The repairs rebuild buffers that a script put in, unless they are dont_touch, so the tree's
# buffers and nets are, sized here for their loads.
proc new_buffer {name master input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::reset_tree $inst $output
  return [list $inst $output]
}

# sinks split into up to eight groups of at most an eighth of them, or eight, by halving the longer
# side at the median
proc split_sinks {sinks} {
  set size [expr {max(8, ([llength $sinks] + 7) / 8)}]
  set groups [list $sinks]
  for {set round 0} {$round < 3} {incr round} {
    set next {}
    foreach group $groups {
      if {[llength $group] <= $size} {
        lappend next $group
        continue
      }
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set index [expr {
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $index $group]
      set half [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $next
  }
  return $groups
}

# each buffer drives at most eight loads, placed at the middle of its sinks
proc build_reset_tree {prefix sinks net} {
  if {[llength $sinks] <= 8} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set index 0
  foreach group [split_sinks $sinks] {
    # the upper levels drive long wires, and weak drivers there let neighbours' switching flip
    # the reset
    set master [expr {[llength $group] > 64 ? "sg13g2_buf_16" : ([llength $group] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
    lassign [new_buffer ${prefix}_$index $master $net] inst output
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    build_reset_tree ${prefix}_$index $group $output
    incr index
  }
}

# reset trees
# Placement's repair strings the core reset through buffers in series, 34 of them (5.5 ns) in
# release 2.1, where a tree of eight-way fanout needs five levels. The buffers behind each
# synchronizer's output are taken out and a tree is built in their place.
proc reset_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lassign [reset_loads [[$inst findITerm X] getNet]] more inner
      lappend loads {*}$more
      lappend buffers $inst {*}$inner
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}

foreach sync {u_core_reset_sync u_cfg_reset_sync} {
  set root ""
  set most 0
  foreach inst [$block getInsts] {
    if {![string match $sync.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [reset_loads [$iterm getNet]] loads buffers
      if {[llength $loads] > $most} {
        set most [llength $loads]
        set root [$iterm getNet]
        set driver $iterm
        set tree_loads $loads
        set tree_buffers $buffers
      }
    }
  }
  if {$root eq ""} {
    error "no reset net of $sync"
  }
  if {$most < 64} {
    puts "reset net of $sync: $most loads, left to the repair"
    continue
  }
  set sinks {}
  foreach iterm $tree_loads {
    lassign [center_of $iterm] x y
    lappend sinks [list $iterm $x $y]
    $iterm disconnect
  }
  set outputs [lmap inst $tree_buffers {[$inst findITerm X] getNet}]
  foreach inst $tree_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  set ::reset_tree [list $root]
  lassign [new_buffer ${sync}_tree sg13g2_buf_16 $root] inst top
  lassign [center_of $driver] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  build_reset_tree ${sync}_tree $sinks $top
  foreach object $::reset_tree {
    $object setDoNotTouch 1
  }
  puts "reset tree of $sync: [llength $sinks] loads, [llength $tree_buffers] buffers of the repair taken out"
}

# spare flip-flops on register leaves
source [file join [file dirname [info script]] cts_spares.tcl]

# clock drivers
# The tree builder aims at the register clock pins alone, and a spare flip-flop's own leaf buffer
# adds a load far down a feed net. Every pin of the clock trees above 0.16 ns at the slow corner,
# by the placement's estimate, has its driver sized up, up to three times, so that the
# constraints' 0.25 ns limit holds after routing, where the same nets read about half as slow
# again.
proc slow_clock_drivers {target} {
  set block [ord::get_db_block]
  set drivers {}
  set seen {}
  set nets {}
  foreach port {core_clk cfg_clk} {
    lappend nets [[$block findBTerm $port] getNet]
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
          error "clock pin [$inst getName]/$terminal not found by the timer"
        }
        if {$driver ne "" && [get_property $pin slew_max] > $target} {
          dict set drivers [$driver getName] $driver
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
  return [dict values $drivers]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set sized {}
  set stuck {}
  foreach inst [slow_clock_drivers 0.16] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> stem size] && $size < 16 && ![$inst isDoNotTouch]} {
      $inst swapMaster [[ord::get_db] findMaster $stem[expr {2 * $size}]]
      lappend sized [$inst getName]
    } else {
      lappend stuck "[$inst getName] ($master)"
    }
  }
  puts "clock drivers, pass $pass: [llength $sized] sized up, [llength $stuck] at their largest or fixed ([join $stuck {, }])"
  if {![llength $sized]} {
    break
  }
}

# tree evened out again
# After the spares' leaves and the sizing, the gated branches of release 2.2's first layouts
# arrived up to 0.31 ns apart at the slow corner (the input transform's X register before the row
# registers that feed it), so the standing trees are evened out once more, judged by the worst
# slack.
source $::env(CLOCK_TREE_SCRIPT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
even_clock_trees 0.15
detailed_placement
