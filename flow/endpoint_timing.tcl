# every setup endpoint below a slack bound at one corner, with the split of its worst path into
# cell delay, wire delay and the clock arrivals at its launch and capture registers
source [file join [file dirname [info script]] handoff.tcl]

set netlist $::env(TIMING_NETLIST)
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
set sdc $::env(TIMING_SDC)
set bound [expr {[info exists ::env(TIMING_BOUND)] ? $::env(TIMING_BOUND) : 0.1}]
set out $::env(TIMING_OUT)

read_verilog $netlist
link_design wce
set ::clock_tree_built 1
read_sdc $sdc
# without parasitics the wires cost nothing, which shows what the cells alone need
if {$spef ne ""} {
  read_spef $spef
}

# clock arrival of each register clock pin, midway between early and late
set arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict for {name seconds} $corners {
      dict set arrival [get_full_name $pin] [expr {1e9 * $seconds}]
    }
  }
}

proc clock_pin_of {pin} {
  set instance [$pin instance]
  foreach name {CLK CLK_A CLK_B} {
    set clock_pin [get_pins -quiet [get_full_name $instance]/$name]
    if {[llength $clock_pin]} {
      return [get_full_name $clock_pin]
    }
  }
  return ""
}

set channel [open $out w]
puts $channel [join {endpoint startpoint slack_ns cells_ns wires_ns levels launch_ns capture_ns start_pin} \t]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set levels 0
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set launch ""
  set capture ""
  set start_clock [clock_pin_of $start]
  if {[dict exists $arrival $start_clock]} {
    set launch [dict get $arrival $start_clock]
  }
  set end_clock [clock_pin_of $end]
  if {[dict exists $arrival $end_clock]} {
    set capture [dict get $arrival $end_clock]
  }

  # a register's clock-to-output counts as a cell from its clock arrival
  set previous $launch
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$time - $previous}]
      if {[$pin is_driver]} {
        set cells [expr {$cells + $step}]
        incr levels
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous $time
  }
  foreach name {launch capture} {
    if {[set $name] ne ""} {
      set $name [format %.3f [set $name]]
    }
  }
  puts $channel [join [list [get_full_name $end] [get_full_name $start] \
    [format %.3f [get_property $path slack]] [format %.3f $cells] [format %.3f $wires] $levels \
    $launch $capture [get_full_name [get_property [lindex $points 0] pin]]] \t]
}
close $channel
puts "[llength $paths] endpoints below $bound ns written to $out"
