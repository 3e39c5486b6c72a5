source [file join [file dirname [info script]] setup.tcl]
load_design 5_2_route
adjust_layers route
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# One round repairs on the extracted wires of the routed block and routes the nets of the new
# cells again. A buffer that splits a net routed round an SRAM is judged on placement estimates
# until its own wires exist, so the rounds go on until one adds nothing, three at most.
# The platform's rules hold the nominal model alone. The sign-off times the slow corner with every
# wire capacitance 1.12 times nominal and the fast corner with 0.88 times, so each corner here reads
# the extraction scaled the same way through the file's capacitance unit.
proc read_corner_spef {nominal} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $nominal]
    set scaled [file rootname $nominal]_$corner.spef
    set output [open $scaled w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit: $line"
        }
        puts $output "*C_UNIT $scale PF"
        break
      }
      puts $output $line
    }
    if {[eof $input]} {
      error "no capacitance unit in $nominal"
    }
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

set eco_setup_margin 0.1
set eco_design_margin 10
if {[info exists ::env(ECO_DESIGN_MARGIN)] && $::env(ECO_DESIGN_MARGIN) ne ""} {
  set eco_design_margin $::env(ECO_DESIGN_MARGIN)
}
set eco_hold_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Hold repair sizes locked cells too. A layout that sets ECO_MEND_WIRING routes the nets of each
# resized cell again, whose pins have moved.
set eco_reroute_resized 0
if {[info exists ::env(ECO_MEND_WIRING)] && $::env(ECO_MEND_WIRING) ne ""} {
  set eco_reroute_resized $::env(ECO_MEND_WIRING)
}

proc eco_round {round} {
  global block results_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/5_3_eco_$round.spef
  read_corner_spef $results_dir/5_3_eco_$round.spef

  # cells already placed stay where they are, so that only repair cells move
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_design -slew_margin $::eco_design_margin -cap_margin $::eco_design_margin
  repair_timing -hold -hold_margin $::eco_hold_margin
  repair_timing -setup -setup_margin $::eco_setup_margin
  detailed_placement

  # nets of the new cells lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      if {!$::eco_reroute_resized || [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  puts "eco round $round: $added cells added, [dict size $touched] nets rerouted"
  global_route -end_incremental
  global_connect
  if {[dict size $touched] == 0} {
    return 0
  }

  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results_dir/reports/5_3_eco_drc.rpt -verbose 1
  return [dict size $touched]
}

set eco_rounds 3
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
  set eco_rounds $::env(ECO_ROUNDS)
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[eco_round $round] == 0} {
    break
  }
}

if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

check_antennas -report_file $results_dir/reports/5_3_eco_antennas.rpt
save_design 5_3_eco
