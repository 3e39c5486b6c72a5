source [file join [file dirname [info script]] handoff.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $results_dir/6_final.odb

# one extraction, written for every corner
set scales {}
foreach name [dict keys $rc_corners] {
  dict set scales $name [dict get $extract_scales $name]
}
foreach file [write_corner_spefs $handoff_dir/wce $scales] {
  puts "wrote [file tail $file]"
}
