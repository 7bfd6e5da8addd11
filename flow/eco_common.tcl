# Corners, timing reports and routing retries of the ECO stages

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
    if {[regexp {eco_|clipped|^sat|satiso_|residual_top|residual_interior} [$inst getName]]} {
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

# Slack in ps at one pin, worst over the given scenes
proc pin_slack {pin delay scenes} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Cells of the same kind (the name less its drive strength) and threshold
# voltage with more area, smallest first, leaving out the barred ones
proc larger_cells {master} {
  set pattern {^([A-Z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern $master -> stem flavour]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      set name [$cell getName]
      if {![regexp $pattern $name -> cell_stem cell_flavour] || $cell_stem ne $stem || $cell_flavour ne $flavour} {
        continue
      }
      if {[string match *xp*_ASAP7* $name] || [string match *x1p*_ASAP7* $name] || [regexp {^(ICG|DFFHQx4)} $name]} {
        continue
      }
      dict set sizes $name [expr {[$cell getWidth] * [$cell getHeight]}]
    }
  }
  if {![dict exists $sizes $master]} {
    return {}
  }
  set area [dict get $sizes $master]
  set larger {}
  foreach {name size} [lsort -integer -stride 2 -index 1 $sizes] {
    if {$size > $area} {
      lappend larger $name
    }
  }
  return $larger
}

# Pins in a report_check_types listing of slew and capacitance violators
proc electrical_violators {path} {
  set pins {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins [string map {\\ {}} $pin]
    } elseif {[regexp {VIOLATED} $line]} {
      error "electrical repair: can't read the line '$line' of $path"
    }
  }
  close $file
  return [lsort -unique $pins]
}

# A further try at a detailed routing that stopped on DRT-1231. The release
# stages move the instance that the router names, but a cell of the release
# must stay where it is here. So decap cells that abut it give way to plain
# fill, which carries only the rails, and the nets on its pins lose their
# wires and are routed again. In the first ECO run the router named release
# registers whose nets the ECO had not touched (u_lane.update_x[2]_reg/SI,
# then u_lane.g_operator_product[2].u_product.product[5]_reg/SI, beside a
# DECAPx2 of the ECO's new fill), and the release's retry moved the first
# by one site.
proc reroute_instances {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set cleared 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "routing retry: no instance $name"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin] || ![string match DECAP* [[$other getMaster] getName]]} {
        continue
      }
      if {[$other_box xMax] == [$box xMin] || [$other_box xMin] == [$box xMax]} {
        puts "routing retry: [$other getName] beside $name taken out"
        odb::dbInst_destroy $other
        incr cleared
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "routing retry: [$net getName] on $name routed again"
      }
    }
  }
  global_route -end_incremental
  if {$cleared} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
    global_connect
  }
}

# Release registers whose pins lost their access points (DRT-1231) in the
# ECO's detailed routing, at eight threads: u_lane.update_x[2]_reg/SI first
# in both the first and the second ECO run, then, in the first run's
# further tries, the other two. Their nets are routed again ahead of the
# first try, which spares tries of about 30 minutes each. The retry takes
# any other.
set access_misses [list \
  {u_lane.update_x\[2\]_reg} \
  {u_lane.g_operator_product\[2\].u_product.product\[5\]_reg} \
  {u_plane_buffers.read_data\[160\]_reg}]

# Worst setup slack at SS, in ps, of the paths through a driver pin
proc through_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "ECO: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set worst 1e9
  foreach path [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A release net and the nets of the release's plain buffers below it, which
# carry the same value; instances in the dict skip are left out
proc release_buffer_tree {net {skip {}}} {
  set tree [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $skip $inst] || ![regexp {^BUFx[0-9]+f?_ASAP7} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend tree {*}[release_buffer_tree $output $skip]
    }
  }
  return $tree
}
