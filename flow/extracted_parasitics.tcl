# CUT RESISTANCE
# The platform's wire values (set_layer_rc -via) write 2 ohm or less into
# each via layer of the technology, a tenth of the kit's value, and every
# stage's database keeps it. Extraction reads the cut resistance from there,
# so the kit's values in the technology LEF (20 ohm a cut on Via1 to Via4)
# are set again before routes are extracted.
proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  set stream [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set count 0
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^LAYER\s+(\S+)} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      [$tech findLayer $layer] setResistance $ohms
      set cut 0
      incr count
    }
  }
  close $stream
  if { $count == 0 } {
    utl::error FLW 970 "No cut resistance found in $::env(TECH_LEF)."
  }
  utl::report "Cut resistance of $count via layers set from the technology LEF."
}

# PARASITICS PER CORNER
# The extraction rules are nominal. The sign-off scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one, so each corner's scenes, in
# both modes, read a copy of the nominal SPEF with that scale.
proc read_corner_parasitics { nominal } {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::env(CORNERS) {
    set scale [dict get $scales $corner]
    set spef [file rootname $nominal]_$corner.spef
    set input [open $nominal]
    set output [open $spef w]
    set header 1
    while { [gets $input line] >= 0 } {
      if { $header && [regexp {^\*C_UNIT 1 PF} $line] } {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    if { $header } {
      utl::error FLW 971 "$nominal has no C_UNIT line to scale."
    }
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $spef
    }
  }
}
