# Corners and timing of the release 1.2 ECO stages

proc load_corners {} {
  global libs_slow libs_fast macro_libs platform signal_layers clock_layers
  define_corners slow fast typ
  foreach lib $libs_slow {
    read_liberty -corner slow $lib
  }
  foreach lib $libs_fast {
    read_liberty -corner fast $lib
  }
  foreach lib [concat [kit_libs L TT] [kit_libs SL TT] $macro_libs [driver_lib TT]] {
    read_liberty -corner typ $lib
  }
  bar_cells
  uplevel #0 [list source $platform/setRC.tcl]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Worst paths at SS and FF, and the worst of those through new cells
proc eco_paths {out tag} {
  timing_summary $out/timing_$tag.txt
  report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/paths_slow_$tag.txt
  report_checks -scenes {slow fast typ} -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold_$tag.txt
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *eco_* [$inst getName]] || [string match *clipped* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend new [$inst getName]/[[$iterm getMTerm] getName]
          break
        }
      }
    }
  }
  report_checks -through [get_pins $new] -scenes slow -path_delay max -group_path_count 5 -digits 1 > $out/paths_new_slow_$tag.txt
  report_checks -through [get_pins $new] -scenes {slow fast typ} -path_delay min -group_path_count 5 -digits 1 > $out/paths_new_hold_$tag.txt
  report_check_types -max_slew -max_capacitance -violators > $out/electrical_$tag.txt
}
