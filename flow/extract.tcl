set extract_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set extract_tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The platform's rules hold a single model, the nominal one. The max and min corners are that
# extraction with every capacitance scaled through the C_UNIT line, by the spread of the kit's
# other rule sets about their own nominal, which is also how sign-off times the block.
set extract_scales {
  slow_1p08V_125C 1.12
  typ_1p20V_25C 1
  fast_1p32V_m40C 0.88
}

# cut resistance of each via layer, in ohms, as the technology LEF gives it
proc lef_cut_resistance {file} {
  set channel [open $file]
  set cuts {}
  set layer ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set type ""
      }
      TYPE {
        set type [lindex $words 1]
      }
      RESISTANCE {
        if {$layer ne "" && $type eq "CUT"} {
          dict set cuts $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
        }
      }
    }
  }
  close $channel
  if {![dict size $cuts]} {
    error "no cut resistance in $file"
  }
  return $cuts
}

# One extraction of the loaded block, written as STEM_CORNER.spef for each corner of the
# dictionary, with that corner's factor on every capacitance and resistance kept nominal.
proc write_corner_spefs {stem scales} {
  global extract_rules extract_tech_lef

  # The platform's RC script sets every via layer to a tenth of its LEF resistance for the
  # estimates, and the database keeps it. Sign-off extracts with the LEF's, so the extraction
  # does too, and the session gets its own values back after it.
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} [lef_cut_resistance $extract_tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "via layer $name of $extract_tech_lef is not in the database"
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extract_rules
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  set nominal ${stem}_nominal.spef
  write_spef $nominal

  # one file a corner, differing in the capacitance unit alone
  set files {}
  dict for {corner scale} $scales {
    set input [open $nominal]
    set output [open ${stem}_$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit in $nominal: $line"
        }
        puts $output "*C_UNIT $scale PF"
        puts $output "// capacitance $scale times nominal, resistance nominal"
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
    lappend files ${stem}_$corner.spef
  }
  file delete $nominal
  return $files
}

# Parasitics of STEM_CORNER.spef for each named corner, into the session's corner of that
# name, or into the only corner when a single one is named.
proc read_corner_spefs {stem corners} {
  foreach corner $corners {
    set file ${stem}_$corner.spef
    if {![file exists $file]} {
      error "no parasitics for $corner: $file"
    }
    if {[llength $corners] == 1} {
      read_spef $file
    } else {
      read_spef -corner $corner $file
    }
  }
}
