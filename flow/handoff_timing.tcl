source [file join [file dirname [info script]] handoff.tcl]

# the hand-off views alone: netlist, parasitics and constraints, no helper of the project
read_verilog $handoff_dir/wce.v
link_design wce
set wce_corner $corner
read_sdc $handoff_dir/wce_$mode.sdc
read_spef $handoff_dir/wce_$corner.spef
if {[info commands at_mean_arrival] ne ""} {
  error "the sign-off helper is loaded, so this session proves nothing"
}

set file [open $work_dir/arrival-$mode-$corner.tcl]
set measured [read $file]
close $file
set project [dict get $measured figures]
set figures [timing_figures]

# Outputs lose the clock reconvergence credit that the project's reference register shares with
# each port register, which is at most the spread between early and late arrival. All else must
# match.
set tolerance 10.0
set spread 0.0
dict for {clock times} [dict get $measured arrival] {
  lassign $times early late
  set spread [expr {max($spread, 1000.0 * ($late - $early))}]
}
set faults {}

proc slack {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.3f $value
}

# difference in ps, checked against its bounds
proc compare {what value reference low high} {
  if {$value eq "" && $reference eq ""} {
    return "-"
  }
  if {$value eq "" || $reference eq ""} {
    lappend ::faults "$what has slack with one set of constraints only"
    return "missing"
  }
  set difference [expr {1000.0 * ($value - $reference)}]
  if {$difference < $low || $difference > $high} {
    lappend ::faults [format "%s differs by %+.1f ps, outside %+.1f to %+.1f ps" $what $difference $low $high]
  }
  dict lappend ::differences [lindex $what 0] $difference
  format %+.1f $difference
}

set report $report_dir/timing-$mode-$corner.rpt
set channel [open $report w]
set rc [dict get $rc_corners $corner]
puts $channel "wce, $mode mode, $corner with $rc RC"
puts $channel "views: wce.v, wce_$corner.spef, wce_$mode.sdc with wce_corner $corner"
puts $channel "liberty: $cell_liberty and the kit's SRAMs at $sram_corner"
puts $channel "project: the same figures on 6_final.odb with [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]/wce_$mode.sdc and the sign-off helper"
puts $channel [format "bounds on the difference: inputs within %.0f ps, outputs and path groups from -%.0f to +%.0f ps" \
  $tolerance [expr {$spread + $tolerance}] $tolerance]
puts $channel ""

# worst slack by path group
set differences {}
puts $channel "worst slack by path group, ns, and the hand-off views' difference to the project, ps"
puts $channel [format "%-14s %8s %8s %8s   %8s %8s %8s" group setup project diff hold project diff]
dict for {group checks} [dict get $figures group] {
  set row [format %-14s [string map {" " _} $group]]
  foreach check {setup hold} {
    set value [dict get $checks $check]
    set reference [dict get $project group $group $check]
    set difference [compare [list group $group $check] $value $reference [expr {-$spread - $tolerance}] $tolerance]
    append row [format " %8s %8s %8s  " [slack $value] [slack $reference] $difference]
  }
  puts $channel [string trimright $row]
}
puts $channel ""

# port timing against the budgets
puts $channel "port timing, ns: the outside budget each way and the worst slack inside the block, hand-off views (project)"
puts $channel [string trimright [format "%-9s %6s  %-17s %-17s %-17s %-17s" interface budget "input setup" "output setup" "input hold" "output hold"]]
dict for {name interface} $interfaces {
  set row [format "%-9s %6.1f" $name [dict get [lindex $interface 2] $mode]]
  foreach item {input_setup output_setup input_hold output_hold} {
    set value [dict get $figures port $name $item]
    set reference [dict get $project port $name $item]
    if {[string match input_* $item]} {
      compare [list input $name $item] $value $reference -$tolerance $tolerance
    } else {
      compare [list output $name $item] $value $reference [expr {-$spread - $tolerance}] $tolerance
    }
    append row [format "  %-17s" "[slack $value] ([slack $reference])"]
  }
  puts $channel [string trimright $row]
}
puts $channel ""

# each output on its own, for the largest clock credit that the views leave out
set credit {}
dict for {port checks} [dict get $figures output] {
  foreach check {setup hold} {
    set value [dict get $checks $check]
    set reference [dict get $project output $port $check]
    compare [list output $port $check] $value $reference [expr {-$spread - $tolerance}] $tolerance
    if {$value ne "" && $reference ne ""} {
      set lost [expr {1000.0 * ($reference - $value)}]
      if {![dict exists $credit $check] || $lost > [lindex [dict get $credit $check] 0]} {
        dict set credit $check [list $lost $port]
      }
    }
  }
}
puts $channel [format "outputs one by one: largest credit left out %.1f ps of setup (%s) and %.1f ps of hold (%s)" \
  {*}[dict get $credit setup] {*}[dict get $credit hold]]
puts $channel ""

set ranges {}
foreach kind {group input output} {
  if {[dict exists $differences $kind]} {
    set values [dict get $differences $kind]
    lappend ranges [format "%s %+.1f to %+.1f ps" [dict get {group "path groups" input inputs output outputs} $kind] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts $channel "hand-off views less project: [join $ranges {, }]"
foreach fault $faults {
  puts $channel "FAIL $fault"
}
puts $channel ""
close $channel

# paths
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
check_setup -verbose >> $report

# key figures for the summary
set worst {}
foreach check {setup hold} {
  dict set worst $check [tcl::mathfunc::min {*}[lmap {group checks} [dict get $figures group] {
    expr {[dict get $checks $check] eq "" ? 1e9 : [dict get $checks $check]}
  }]]
}
write_lines $work_dir/timing-$mode-$corner.key [list [format "%-5s %-16s setup %+.3f ns, hold %+.3f ns, less the project's: %s" \
  $mode $corner [dict get $worst setup] [dict get $worst hold] [join $ranges {, }]]]

if {[llength $faults]} {
  error "[llength $faults] figures differ from the project's beyond their bounds; see $report"
}
