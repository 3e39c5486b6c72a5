source [file join [file dirname [info script]] handoff.tcl]
set constraints_name [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]
set constraints_dir [file normalize $flow_dir/../$constraints_name]

# clock arrival at one corner, on the routed block with the project's constraints
if {$corner ne ""} {
  read_db $results_dir/6_final.odb
  read_spef $handoff_dir/wce_$corner.spef
  set ::clock_tree_built 1
  read_sdc $constraints_dir/wce_$mode.sdc
  set_propagated_clock [all_clocks]

  # mean over the registers that the trees feed, the SRAMs left out
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set arrival {}
  foreach clock [all_clocks] {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        continue
      }
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {!$count} {
      error "[get_name $clock] reaches no register"
    }
    dict set arrival [get_name $clock] [format "%.4f %.4f" [expr {$early / $count}] [expr {$late / $count}]]
    puts [format "%s: %d registers, mean arrival %.4f early, %.4f late" [get_name $clock] $count \
      [expr {$early / $count}] [expr {$late / $count}]]
  }

  write_lines $work_dir/arrival-$mode-$corner.tcl [list [list arrival $arrival figures [timing_figures]]]
  exit
}

# hand-off SDC of one mode, from the project's constraints and the arrivals of every corner
set corners [split $::env(HANDOFF_CORNERS)]
set default_corner slow_1p08V_125C
if {$default_corner ni $corners} {
  error "the default corner $default_corner is not built"
}
set table {}
foreach name $corners {
  set file [open $work_dir/arrival-$mode-$name.tcl]
  lappend table "  $name {[dict get [read $file] arrival]}"
  close $file
}

proc read_constraints {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  return $lines
}

# each paragraph that reaches for the sign-off helper gives way to the table
set clock_names {}
set arrival_block [list \
  "# port budgets count from the mean clock arrival at the registers, early and late, in ns, as the" \
  "# routed block gives it at each corner" \
  "set clock_arrival \{" {*}$table "\}" \
  "if \{!\[info exists wce_corner\]\} \{" "  set wce_corner $default_corner" "\}" \
  "" \
  "# the port delays below count on the propagated clocks of the block's own trees" \
  "set_propagated_clock \[all_clocks\]"]

proc convert {file} {
  lappend ::sources [file tail $file]
  set output {}
  set paragraph {}
  foreach line [concat [read_constraints $file] {""}] {
    if {[string trim $line] ne ""} {
      lappend paragraph $line
      continue
    }
    if {[string match {*at_mean_arrival*} $paragraph] || [string match {*/opt/signoff*} $paragraph]} {
      foreach item $paragraph {
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $item -> variable clock]} {
          dict set ::clock_names $variable $clock
        }
      }
      set paragraph $::arrival_block
      dict for {variable clock} $::clock_names {
        lappend paragraph "lassign \[dict get \$clock_arrival \$wce_corner $clock\] ${variable}_early ${variable}_late"
      }
    }
    foreach item $paragraph {
      if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $item -> included]} {
        lappend output {*}[convert [file join [file dirname $file] $included]]
      } elseif {[regexp {^set (\w+) \[expr \{\[info exists ::env\((\w+)\)\] \? \$::env\(\w+\) : (\S+)\}\]$} $item \
          -> variable name default]} {
        # a setting from the environment is written as this hand-off takes it
        lappend output "set $variable [expr {[info exists ::env($name)] ? $::env($name) : $default}]"
      } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(min|max) (\S+) (.*)$} $item \
          -> indent command variable side value ports]} {
        # inputs add the arrival and outputs take it off, the late one for an input's max and an
        # output's min, as a reference pin gives it
        set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
        set arrival \$${variable}_[expr {$late ? "late" : "early"}]
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend output "$indent$command -clock [dict get $::clock_names $variable] -$side \[expr \{$value $sign $arrival\}\] $ports"
      } else {
        lappend output $item
      }
    }
    lappend output ""
    set paragraph {}
  }
  return [lrange $output 0 end-1]
}

set sources {}
set text [convert $constraints_dir/wce_$mode.sdc]
while {[lindex $text end] eq ""} {
  set text [lrange $text 0 end-1]
}
foreach pattern {*at_mean_arrival* */opt/signoff* {*{\*}$*} {source *}} {
  foreach line $text {
    if {[string match $pattern $line]} {
      error "the hand-off SDC still needs the project: $line"
    }
  }
}
set header [list \
  "# generated by flow/handoff_sdc.tcl (make handoff) from [join [lmap file $sources {string cat $constraints_name/ $file}] { and }]" \
  "# and the routed block $::env(PNR_DIR)/6_final.odb" \
  "# set wce_corner to one of [join $corners {, }] before reading it" \
  ""]
write_lines $handoff_dir/wce_$mode.sdc [concat $header $text]
puts "wrote wce_$mode.sdc for [llength $corners] corners"
