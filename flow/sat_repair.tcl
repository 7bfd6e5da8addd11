# ECO repair on the routed ECO database, new cells only: larger drivers or
# a buffer for the new loads on nets over the slew or capacitance limit,
# larger new drivers on paths through new cells that are short of the
# setup margin, and a delay cell in front of each endpoint of new logic that
# is short of the hold margin. The release's cells keep their masters and
# places, and only the changed nets are routed again.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] retry.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $threads
set out [stage sat_repair]
set script [file normalize [info script]]

# Extraction in a session of its own, since it drops the router's patches
if {[info exists ::env(SAT_EXTRACT)]} {
  read_db $::env(SAT_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SAT_SPEF)
  exit
}
proc extract {odb spef} {
  set ::env(SAT_EXTRACT) $odb
  set ::env(SAT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::threads -exit $::script >& $spef.log
  unset ::env(SAT_EXTRACT) ::env(SAT_SPEF)
}

proc route_and_report {} {
  global out design
  route_detailed $out/drc.rpt
  if {![design_is_routed]} {
    write_db $out/failed.odb
    error "detailed routing left unrouted nets; see $out/drc.rpt"
  }
  write_db $out/$design.odb
  wire_report $out/clock_wires.txt detailed_route clock
}

# A further try after DRT-1231 (flow/retry.tcl, flow/eco_common.tcl)
if {[info exists ::env(ROUTE_RETRY_DB)]} {
  read_db $::env(ROUTE_RETRY_DB)
  load_corners
  reroute_instances [concat $access_misses $::env(ROUTE_RETRY_NUDGE)]
  route_and_report
  exit
}

set input $build/sat_route/$design.odb
extract $input $out/before.spef
read_db $input
load_corners
foreach corner {slow fast typ} {
  read_spef -corner $corner $out/before.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
eco_paths $out before_repair

set block [ord::get_db_block]
set db [ord::get_db]
set new {}
set file [open $build/sat_patch/added.txt]
while {[gets $file line] >= 0} {
  regexp {^(\S+)} $line -> name
  dict set new [string map {\\ {}} $name] 1
}
close $file
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc is_new {inst} {
  dict exists $::new [string map {\\ {}} [$inst getName]]
}
global_route -start_incremental
set touched {}
proc touch {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set ::touched [$iterm getNet] 1
    }
  }
}
proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}
set release_setup [worst_setup]

# Slew and capacitance
# A new driver takes the smallest larger cell that clears its net. A net of
# the release over the limit hands its new loads to a buffer of their own.
report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes {slow fast typ} > $out/electrical_violators.txt
set nets {}
foreach pin [electrical_violators $out/electrical_violators.txt] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term] || ![dict exists $instances $inst_name]} {
    error "ECO repair: no database pin for $pin"
  }
  set net [[[dict get $instances $inst_name] findITerm $term] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    dict set nets $net 1
  }
}
set report [open $out/electrical_cells.txt w]
puts $report "nets over the slew or capacitance limit: [dict size $nets]"
set buffer_count 0
foreach net [dict keys $nets] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_new [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {$driver ne "NULL" && [is_new $driver]} {
    set before [[$driver getMaster] getName]
    foreach master [larger_cells $before] {
      replace_cell [$driver getName] $master
      if {![regexp {VIOLATED} [report_check_types -max_slew -max_capacitance -violators -scenes {slow fast typ} -net [get_nets [$net getName]]]]} {
        break
      }
    }
    touch $driver
    puts $report "[$net getName]: [$driver getName] $before -> [[$driver getMaster] getName]"
  } elseif {[llength $loads]} {
    set name satbuf_[incr buffer_count]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [pin_center $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    dict set new $name 1
    touch $buffer
    puts $report "[$net getName]: [llength $loads] new loads behind $name"
  } else {
    puts $report "[$net getName]: no new driver or load, left alone"
  }
}
close $report

# Release paths that new loads slowed
# A release endpoint within the margin of a setup miss at SS whose worst
# path crosses a release net with new loads gets those loads behind a
# buffer beside the net's driver, so that the release's net carries one
# small pin in their place.
set setup_margin 20.0
set crossed {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
  set nets {}
  set through 0
  foreach pin [[$path_end path] pins] {
    set inst_name [string map {\\ {}} [regsub {/[^/]*$} [get_full_name $pin] {}]]
    if {![dict exists $instances $inst_name]} {
      continue
    }
    set inst [dict get $instances $inst_name]
    if {[is_new $inst]} {
      set through 1
      break
    }
    if {[get_property $pin direction] eq "output"} {
      set iterm [$inst findITerm [regsub {^.*/} [get_full_name $pin] {}]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {!$through} {
    foreach net $nets {
      dict set crossed $net 1
    }
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    dict set new_insts $inst 1
  }
}
set report [open $out/isolation_cells.txt w]
puts $report "release nets on release paths within $setup_margin ps of a setup miss at SS: [dict size $crossed]"
foreach net [dict keys $crossed] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_new [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    continue
  }
  # The buffer hangs on the copy of the net, among the release's plain
  # buffers below it, with the most setup slack at SS. On the root, the
  # buffer of the output beat's advance slowed release 1.1's m_upd_tlast
  # path from +12.4 to -2.7 ps (third ECO run), whose buffered copy of the
  # same net feeds it.
  set hang $net
  set hang_slack [through_slack $driver]
  foreach candidate [lrange [release_buffer_tree $net $new_insts] 1 end] {
    set candidate_driver NULL
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set candidate_driver $iterm
      }
    }
    if {$candidate_driver eq "NULL"} {
      continue
    }
    set slack [through_slack $candidate_driver]
    if {$slack > $hang_slack} {
      set hang $candidate
      set hang_slack $slack
      set driver $candidate_driver
    }
  }
  # Sized to its loads: a BUFx2 took 65.6 ps at SS to drive the eight
  # new loads of the output beat's enable (second ECO run)
  if {[llength $loads] <= 2} {
    set master BUFx2_ASAP7_75t_L
  } elseif {[llength $loads] <= 6} {
    set master BUFx4_ASAP7_75t_L
  } else {
    set master BUFx6f_ASAP7_75t_L
  }
  set name satbuf_[incr buffer_count]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $hang
  [$buffer findITerm Y] connect $output
  dict set ::touched $hang 1
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set new $name 1
  touch $buffer
  puts $report "[$net getName]: [llength $loads] new loads behind $name ($master) on [$hang getName], [format %.1f $hang_slack] ps through its driver"
}
close $report

# Setup
# Endpoints whose worst path at SS runs through a new cell and has less
# than the margin get the new drivers on that path sized up or given the
# SLVT twin, from the endpoint back, as long as the worst slack of the
# block does not fall.
set report [open $out/setup_cells.txt w]
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst_name [string map {\\ {}} [regsub {/[^/]*$} [get_full_name $pin] {}]]
    if {[dict exists $instances $inst_name] && [is_new [dict get $instances $inst_name]]} {
      lappend endpoints [get_property $path_end endpoint]
      break
    }
  }
}
puts $report "endpoints through new cells within $setup_margin ps of a setup miss at SS: [llength $endpoints]"
foreach endpoint $endpoints {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1] 0]
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set inst_name [string map {\\ {}} [regsub {/[^/]*$} [get_full_name $pin] {}]]
      if {[dict exists $instances $inst_name] && [is_new [dict get $instances $inst_name]]} {
        lappend drivers [dict get $instances $inst_name]
      }
    }
  }
  set slack_before [pin_slack $endpoint max {slow}]
  foreach inst [lreverse $drivers] {
    if {[pin_slack $endpoint max {slow}] >= $setup_margin} {
      break
    }
    set before [[$inst getMaster] getName]
    set worst [worst_setup]
    set best [pin_slack $endpoint max {slow}]
    set chosen $before
    set candidates [lrange [larger_cells $before] 0 2]
    regsub {_L$} $before _SL twin
    if {$twin ne $before && [$db findMaster $twin] ne "NULL"} {
      lappend candidates $twin {*}[lrange [larger_cells $twin] 0 1]
    }
    foreach master $candidates {
      replace_cell [$inst getName] $master
      set trial [pin_slack $endpoint max {slow}]
      if {$trial > $best + 0.5 && [worst_setup] >= $worst - 0.01} {
        set chosen $master
        set best $trial
      }
    }
    replace_cell [$inst getName] $chosen
    if {$chosen ne $before} {
      touch $inst
      puts $report [format "  %s %s -> %s" [$inst getName] $before $chosen]
    }
  }
  puts $report [format "%s setup %.1f -> %.1f" [get_full_name $endpoint] $slack_before [pin_slack $endpoint max {slow}]]
}
close $report

# Hold
# Endpoints within the margin of a hold miss at any corner whose path runs
# through a new cell, or that are new or changed registers, get the
# smallest delay cell in front of them that meets the margin and keeps
# setup met.
set margin 5.0
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes {slow fast typ} -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set through 0
  foreach step [[$path path] pins] {
    set inst_name [string map {\\ {}} [regsub {/[^/]*$} [get_full_name $step] {}]]
    if {[dict exists $instances $inst_name] && [is_new [dict get $instances $inst_name]]} {
      set through 1
    }
  }
  if {$through} {
    dict set endpoints [string map {\\ {}} [get_full_name $pin]] $pin
  }
}
set report [open $out/hold_cells.txt w]
puts $report "endpoints through new cells within $margin ps of a hold miss: [dict size $endpoints]"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_count 0
dict for {name pin} $endpoints {
  set hold_before [pin_slack $pin min {slow fast typ}]
  set setup_before [pin_slack $pin max {slow}]
  regexp {^(.*)/([^/]+)$} $name -> inst_name term
  set iterm [[dict get $instances $inst_name] findITerm $term]
  set net [$iterm getNet]
  lassign [pin_center $iterm] x y
  set cell_name sathold_[incr hold_count]
  set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] $cell_name]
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
    if {[pin_slack $pin max {slow}] < min($setup_before, $setup_margin)} {
      break
    }
    set chosen $master
    if {[pin_slack $pin min {slow fast typ}] >= $margin} {
      break
    }
  }
  if {$chosen eq ""} {
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    puts $report [format "%s hold %.1f setup %.1f: no delay cell keeps setup, left alone" $name $hold_before $setup_before]
    continue
  }
  replace_cell $cell_name $chosen
  dict set new $cell_name 1
  touch $cell
  puts $report [format "%s hold %.1f -> %.1f setup %.1f -> %.1f with %s" $name $hold_before \
    [pin_slack $pin min {slow fast typ}] $setup_before [pin_slack $pin max {slow}] $chosen]
}
close $report

# With nothing to repair the routed database goes on as it is
if {[dict size $touched] == 0} {
  puts "nothing to repair"
  file copy -force $input $out/$design.odb
  file copy -force $out/before.spef $out/after.spef
  exit
}

# New cells legalized with every cell of the release locked, then the
# changed nets routed again
set file [open $out/added.txt w]
foreach inst [$block getInsts] {
  if {[is_new $inst] && ![dict exists $instances [string map {\\ {}} [$inst getName]]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 40}
dict for {inst status} $statuses {
  if {$status eq "PLACED" && ![is_new $inst]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
fill_gaps
reroute_instances $access_misses
write_db $out/pre_route.odb
if {[catch {route_and_report} message]} {
  puts "detailed routing stopped: $message"
  route_tries $script $out/pre_route.odb $message $out
}
file delete $out/pre_route.odb

# Timing on fresh extraction
extract $out/$design.odb $out/after.spef
foreach corner {slow fast typ} {
  read_spef -corner $corner $out/after.spef
}
eco_paths $out after_repair
