# gatesyn tools/counts.tcl NETLIST UNITS REPORT
lassign $argv netlist units_file report
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_rtl $netlist
link_design -as_written wce

set units {}
set file [open $units_file]
foreach line [split [string trim [read $file]] \n] {
  dict set units {*}[split $line \t]
}
close $file

# registers behind each clock gate
set gated {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  foreach cell [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only -only_cells] {
    dict set gated [get_full_name $cell] 1
  }
}
set registers {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict set registers [get_full_name $cell] 1
  }
}

# counts by top-level instance
set fields {cells buffers ties registers gates gated area}
set rows {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} unit
  if {![dict exists $units $unit]} {
    set unit (top)
  }
  set counted [list cells 1 area [get_property $cell area] \
    buffers [get_property $cell is_buffer] \
    ties [string match sg13g2_tie* $master] \
    registers [dict exists $registers $name] \
    gates [expr {$master eq "sg13g2_slgcp_1"}] \
    gated [dict exists $gated $name]]
  foreach key [list $unit total] {
    foreach {field value} $counted {
      dict set rows $key $field [expr {([dict exists $rows $key $field] ? [dict get $rows $key $field] : 0) + $value}]
    }
  }
}

set file [open $report w]
set line "%-18s %-16s %7s %8s %7s %5s %10s %6s %6s %10s"
puts $file [format $line unit module cells buffers logic ties registers gates gated area_um2]
foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $rows] total]] total] {
  set row [dict get $rows $unit]
  set module [expr {[dict exists $units $unit] ? [dict get $units $unit] : ""}]
  lassign [lmap field $fields { dict get $row $field }] cells buffers ties registers gates gated area
  puts $file [format $line $unit $module $cells $buffers [expr {$cells - $buffers - $ties}] $ties $registers \
    $gates $gated [format %.0f $area]]
}
set total [dict get $rows total]
puts $file ""
puts $file "[dict get $total cells] cells, [expr {[dict get $total cells] - [dict get $total buffers] - [dict get $total ties]}]\
  without buffers and ties, [llength [get_cells -filter is_macro==true *]] of them SRAM macros"
puts $file "[dict get $total registers] registers, [dict get $total gated] of them behind [dict get $total gates] clock gates"
close $file
