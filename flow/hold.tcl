# Repair on the routed database after the ECO's routing, on fresh
# extraction. That routing can detour a net again and move a register's
# clock, and a further resizer round stops on this database (RSZ-0074). So
# the driver of each net still over the slew or capacitance limit takes a
# larger cell of its kind, each endpoint still short of the hold margin at
# SS, TT or FF gets one delay cell in front of it, beside its register,
# chosen as the smallest that meets the margin and keeps setup met, and only
# the nets that changed are routed again.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] retry.tcl]
set_thread_count $threads

# The same repair runs a second time as the stage hold2, on the hold
# stage's database, because the hold stage's own routing can detour a net
# that it changed. In the fifth release 1.1 run it upsized the driver of a
# bank 0 select net with 57 loads for setup, and its routing of that net
# then cost 34 ps of setup and put 16 pins over the slew limit.
set input_stage [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "eco"}]
set out [stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "hold"}]]
set script [file normalize [info script]]

# Extraction in a session of its own, as in the ECO stage
if {[info exists ::env(HOLD_EXTRACT)]} {
  read_db $::env(HOLD_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(HOLD_SPEF)
  exit
}
proc extract {odb spef} {
  set ::env(HOLD_EXTRACT) $odb
  set ::env(HOLD_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::threads -exit $::script >& $spef.log
  unset ::env(HOLD_EXTRACT) ::env(HOLD_SPEF)
}

# Slack in ps at one pin, worst over the given scenes
proc pin_slack {pin delay scenes} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc load_timing {spef} {
  foreach corner {slow fast typ} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_func
}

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

# Detailed routing, then timing extracted afresh
proc route_and_report {} {
  global out design platform
  set violations [route_detailed $out/drc.rpt]
  if {![design_is_routed]} {
    write_db $out/failed.odb
    error "detailed routing left unrouted nets; see $out/drc.rpt"
  }
  write_db $out/$design.odb
  wire_report $out/clock_wires.txt detailed_route clock
  wire_report $out/ring_wires.txt detailed_route ring

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/after.spef
  load_timing $out/after.spef
  timing_summary $out/timing.txt
  report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/paths_slow.txt
  report_checks -scenes {slow fast typ} -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold.txt
  report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
}

# A further try at the routing after DRT-1231 (flow/retry.tcl)
if {[info exists ::env(ROUTE_RETRY_DB)]} {
  read_db $::env(ROUTE_RETRY_DB)
  load_corners
  set ::clock_tree_built 1
  nudge_instances $::env(ROUTE_RETRY_NUDGE)
  route_and_report
  exit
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

# Cells of the same kind (the name less its drive strength) and threshold
# voltage with more area, smallest first, leaving out the barred ones
proc larger_cells {master} {
  set pattern {^([A-Z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern $master -> stem flavour]} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
      dict set sizes $name [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    }
  }
  if {![dict exists $sizes $master]} {
    return {}
  }
  set area [dict get $sizes $master]
  set larger {}
  foreach {name size} [lsort -real -stride 2 -index 1 $sizes] {
    if {$size > $area} {
      lappend larger $name
    }
  }
  return $larger
}

# Whether any pin of a net breaks its slew or capacitance limit at a corner
proc net_over_limits {net} {
  set path $::out/electrical_net.txt
  report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes {slow fast typ} -net [get_nets [$net getName]] > $path
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp {VIOLATED} $text]
}

# A copy of a driver, on the same inputs, takes the half of its net's loads
# farthest from it, placed at their centre. Undone when the worst setup
# slack at SS falls below the given figure and zero. Returns the copy and
# its net, or nothing.
proc split_loads {inst net setup_floor} {
  set block [ord::get_db_block]
  lassign [pin_center $inst] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_center $iterm] x y
      lappend sinks [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
  }
  if {[llength $sinks] < 4} {
    return {}
  }
  set far [lrange [lsort -real -index 1 $sinks] [expr {[llength $sinks] / 2}] end]
  set name split_[incr ::split_count]
  set master [$inst getMaster]
  set clone [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$inst getITerms] {
    set copy [$clone findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $copy connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      $copy connect $output
    }
  }
  set points {}
  foreach item $far {
    lappend points [lrange $item 2 3]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $clone setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $clone setPlacementStatus PLACED
  foreach item $far {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < min($setup_floor, 0)} {
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $output
    return {}
  }
  return [list $clone $output]
}
set split_count 0

set input $build/$input_stage/$design.odb
extract $input $out/before.spef
read_db $input
load_corners
load_timing $out/before.spef
timing_summary $out/timing_before.txt
report_checks -scenes {slow fast typ} -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold_before.txt

set block [ord::get_db_block]
set routed {}
set instances {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] 1
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
remove_fillers
global_route -start_incremental
set touched {}

# Slew and capacitance
# The ECO repairs on the extraction taken before its own routing, and that
# routing can detour a net again. Each driver of a net that still breaks
# the slew or capacitance limit at SS, TT or FF takes the smallest larger
# cell of its kind that clears the net, or the largest one, as long as the
# worst setup slack at SS does not fall. A net still over then has its
# farther half of loads taken by a copy of its driver.
report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes {slow fast typ} > $out/electrical_before.txt
set drivers {}
foreach pin [electrical_violators $out/electrical_before.txt] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term] || ![dict exists $instances $inst_name]} {
    error "electrical repair: no database pin for $pin"
  }
  set net [[[dict get $instances $inst_name] findITerm $term] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$iterm getInst] $net
    }
  }
}
set report [open $out/electrical_cells.txt w]
puts $report "drivers of nets over the slew or capacitance limit after the ECO: [dict size $drivers]"
dict for {inst net} $drivers {
  set name [$inst getName]
  set before [[$inst getMaster] getName]
  set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set chosen $before
  foreach master [larger_cells $before] {
    replace_cell $name $master
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    if {$setup < min($setup_before, 0)} {
      break
    }
    set chosen $master
    if {![net_over_limits $net]} {
      break
    }
  }
  replace_cell $name $chosen
  if {$chosen ne $before} {
    dict unset routed $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  set split ""
  if {[net_over_limits $net]} {
    set split [split_loads $inst $net $setup_before]
  }
  if {$split ne ""} {
    lassign $split clone output
    foreach iterm [$clone getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [$iterm getNet] 1
      }
    }
    dict set touched $net 1
    set clear [expr {![net_over_limits $net] && ![net_over_limits $output]}]
    puts $report [format "%s %s -> %s, loads split with %s, %s" $name $before $chosen [$clone getName] [expr {$clear ? "clear" : "still over"}]]
  } else {
    puts $report [format "%s %s -> %s, %s" $name $before $chosen [expr {[net_over_limits $net] ? "still over" : "clear"}]]
  }
}
close $report

# Setup
# The 20 worst endpoints within 20 ps of a setup miss at SS have the drivers
# on their worst paths sized up, one at a time from the endpoint back, each
# to the one of the next three larger cells of its kind that gains the most
# slack there, until the endpoint has 20 ps, as long as the worst setup
# slack over the block does not fall. The margin covers what the routing of
# the changed nets takes back: in the first release 1.1 run, one endpoint
# sized to +6.7 ps read -18.1 ps after that routing. The clock cells on the
# path stay as they are.
set setup_margin 20.0
# Timing paths do not outlive a change of the netlist, so each endpoint's
# path is found again before its drivers change.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 20 -endpoint_path_count 1] {
  lappend endpoints [get_property $path_end endpoint]
}
set report [open $out/setup_cells.txt w]
puts $report "endpoints within $setup_margin ps of a setup miss at SS after the ECO: [llength $endpoints]"
foreach endpoint $endpoints {
  set endpoint_name [get_full_name $endpoint]
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1] 0]
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      dict set drivers [regsub {/[^/]*$} [get_full_name $pin] {}] 1
    }
  }
  set slack_before [pin_slack $endpoint max {slow}]
  foreach inst_name [dict keys $drivers] {
    if {[pin_slack $endpoint max {slow}] >= $setup_margin} {
      break
    }
    if {![dict exists $instances $inst_name]} {
      error "setup repair: no database instance for $inst_name"
    }
    set inst [dict get $instances $inst_name]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set name [$inst getName]
    set before [[$inst getMaster] getName]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set slack [pin_slack $endpoint max {slow}]
    set chosen $before
    set best $slack
    foreach master [lrange [larger_cells $before] 0 2] {
      replace_cell $name $master
      set trial [pin_slack $endpoint max {slow}]
      if {$trial > $best + 0.5 && [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] >= $worst - 0.01} {
        set chosen $master
        set best $trial
      }
    }
    replace_cell $name $chosen
    if {$chosen ne $before} {
      dict unset routed $name
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [$iterm getNet] 1
        }
      }
      puts $report [format "  %s %s -> %s" $name $before $chosen]
    }
  }
  puts $report [format "%s setup %.1f -> %.1f" $endpoint_name $slack_before [pin_slack $endpoint max {slow}]]
}
close $report

# Endpoints within the margin of a hold miss, at any corner
set margin 5.0
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes {slow fast typ} -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set endpoints [string map {\\ {}} [get_full_name $pin]] $pin
  }
}
set report [open $out/hold_cells.txt w]
puts $report "endpoints within $margin ps of a hold miss after the ECO: [dict size $endpoints]"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
dict for {name pin} $endpoints {
  set hold_before [pin_slack $pin min {slow fast typ}]
  set setup_before [pin_slack $pin max {slow}]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term]} {
    error "hold ECO: can't split $name"
  }
  set iterm [[dict get $instances $inst_name] findITerm $term]
  if {$iterm eq "NULL"} {
    error "hold ECO: no database pin for $name"
  }
  set net [$iterm getNet]
  lassign [pin_center $iterm] x y
  set cell_name holdeco_[incr ::hold_count]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] $cell_name]
  set output [odb::dbNet_create $block ${cell_name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set chosen ""
  foreach master $delay_cells {
    replace_cell $cell_name $master
    set hold [pin_slack $pin min {slow fast typ}]
    set setup [pin_slack $pin max {slow}]
    if {$setup < 0} {
      break
    }
    set chosen $master
    if {$hold >= $margin} {
      break
    }
  }
  if {$chosen eq ""} {
    # No delay cell keeps setup met: the endpoint stays as it was
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    puts $report [format "%s hold %.1f setup %.1f: no delay cell keeps setup met, left alone" $name $hold_before $setup_before]
    continue
  }
  replace_cell $cell_name $chosen
  set hold [pin_slack $pin min {slow fast typ}]
  set setup [pin_slack $pin max {slow}]
  puts $report [format "%s hold %.1f -> %.1f setup %.1f -> %.1f with %s" $name $hold_before $hold $setup_before $setup $chosen]
  dict set touched $net 1
  dict set touched $output 1
}
close $report

# Only the new cells move. Copies of drivers inside a fence join it.
puts "buffers joining fences: [join_fences]"
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 40}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted for delay cells: [dict size $touched]"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

fill_gaps
write_db $out/pre_route.odb
if {[catch {route_and_report} message]} {
  puts "detailed routing stopped: $message"
  route_tries $script $out/pre_route.odb $message $out
}
file delete $out/pre_route.odb
