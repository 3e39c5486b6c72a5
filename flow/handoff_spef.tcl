source [file join [file dirname [info script]] handoff.tcl]
read_db $results_dir/6_final.odb

# extraction
# The platform's rules hold a single model, the nominal one. The max and min corners are that
# extraction with every capacitance scaled through the C_UNIT line, by the spread of the kit's
# other rule sets about their own nominal, which is also how sign-off times the block.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set nominal $work_dir/wce_nominal.spef
write_spef $nominal

# one file per corner
dict for {name rc} $rc_corners {
  lassign $rc kind scale
  set input [open $nominal]
  set output [open $handoff_dir/wce_$name.spef w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "unexpected capacitance unit: $line"
      }
      puts $output "*C_UNIT $scale PF"
      puts $output "// $kind RC for $name: capacitance $scale times nominal, resistance nominal"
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
  puts "wrote wce_$name.spef, $kind RC"
}
file delete $nominal
