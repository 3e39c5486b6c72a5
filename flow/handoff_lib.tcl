source [file join [file dirname [info script]] handoff.tcl]
read_db $results_dir/6_final.odb
read_spef $handoff_dir/wce_$corner.spef
set wce_corner $corner
read_sdc $handoff_dir/wce_func.sdc

# timing model of the functional mode
set model $work_dir/wce_$corner.lib
write_timing_model -library_name wce_$corner $model

# provenance below the writer's own first line
set rc [dict get $rc_corners $corner]
set input [open $model]
set output [open $handoff_dir/wce_$corner.lib w]
puts $output [gets $input]
puts $output "/* wce at $corner, func mode, from 6_final.odb with $rc RC (wce_$corner.spef) and wce_func.sdc;"
puts $output "   standard cells from the $liberty's [file tail $cell_liberty], SRAMs from the kit's Liberty at $sram_corner */"
fcopy $input $output
close $input
close $output
file delete $model
