set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 16
set scan_chain_limit 500
set scan_buffer sg13g2_buf_2
set scan_tree_buffer sg13g2_buf_4

# the masters differ in pin count, so each flop is rebuilt under its own name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left] > 0} {
    error "flops without a scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped"
}

# clock port behind buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  expr {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain runs east along the upper half of its band and back west along the lower half,
# so that both of its ends lie near the west edge where the scan ports are
proc order_band {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  concat $upper $lower
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # flops by clock domain
  set core {}
  set cfg {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [centre $inst] x y
    switch $root {
      core_clk {lappend core [list $inst $x $y]}
      cfg_clk {lappend cfg [list $inst $x $y]}
      default {error "scan: [$inst getName] is clocked from '$root'"}
    }
  }

  # core_clk flops fill the first chains in bands from south to north, cfg_clk flops the last
  set core_chains [expr {$::scan_chains - 1}]
  set length [expr {([llength $core] + $core_chains - 1) / $core_chains}]
  if {$length > $::scan_chain_limit || [llength $cfg] > $::scan_chain_limit} {
    error "scan: [llength $core] core_clk and [llength $cfg] cfg_clk flops exceed $::scan_chain_limit a chain"
  }
  set by_y [lsort -integer -index 2 $core]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core] / $core_chains}]
    set next [expr {($chain + 1) * [llength $core] / $core_chains}]
    set band [lrange $by_y $first [expr {$next - 1}]]
    lappend chains [order_band $band]
  }
  lappend chains [order_band $cfg]

  set scan_en [[$block findBTerm scan_en] getNet]
  set enables {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops {}
    foreach entry [lindex $chains $chain] {
      lappend flops [lindex $entry 0]
    }

    # no chain may end on the first stage of a synchronizer
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $flops $last] getName]]} {
      incr last -1
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      lappend enables [$flop findITerm SCE]
      set net [output_net $flop Q]
    }

    # the scan output was tied low, and its driver gives way to a buffer from the last flop
    set port [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          remove_dead_tie $input
        }
      }
    }
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set buffer [add_cell $::scan_buffer scan_out_buffer_$chain [$box xMin] [$box yMin]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port
    puts "scan: chain $chain of [llength $flops] flops"
  }

  # scan enable tree, eight loads a buffer, grouped along a serpentine over the die
  foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} {
      lappend enables $iterm
    }
  }
  set level 0
  while {[llength $enables] > 8} {
    set loads {}
    foreach iterm $enables {
      lassign [centre [$iterm getInst]] x y
      set row [expr {$y / 100000}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend loads [list $iterm $row $key $x $y]
    }
    set loads [lsort -integer -index 2 $loads]
    set loads [lsort -integer -index 1 $loads]
    set drivers {}
    set master [expr {$level == 0 ? $::scan_buffer : $::scan_tree_buffer}]
    for {set i 0} {$i < [llength $loads]} {incr i 8} {
      set group [lrange $loads $i [expr {$i + 7}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 3]
        incr sum_y [lindex $load 4]
      }
      set name scan_enable_${level}_[expr {$i / 8}]
      set buffer [add_cell $master ${name}_buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set net [new_net $name]
      [$buffer findITerm X] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend drivers [$buffer findITerm A]
    }
    set enables $drivers
    incr level
  }
  foreach iterm $enables {
    $iterm disconnect
    $iterm connect $scan_en
  }
  puts "scan: enable tree of $level levels"
}

proc remove_dead_tie {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}
