# ECO: repair on extracted parasitics at every corner, then route what changed

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] retry.tcl]
set_thread_count $threads
set out [stage eco]
set script [file normalize [info script]]

# Parasitics of the routed design, from a session of their own, because
# extract_parasitics drops the router's patches and the router would then
# find every patched net broken. The rules hold one process corner, so one
# extraction serves all three.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}
proc extract {odb spef} {
  set ::env(ECO_EXTRACT) $odb
  set ::env(ECO_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::threads -exit $::script >& $spef.log
  unset ::env(ECO_EXTRACT) ::env(ECO_SPEF)
}

# Total capacitance of every net in a SPEF, by the database's net names
proc spef_caps {path} {
  set file [open $path r]
  set names {}
  set caps {}
  set mapping 0
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set fields [split $line " "]
      dict set caps [dict get $names [lindex $fields 1]] [lindex $fields 2]
    } elseif {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {$mapping && [string match {\**} $line]} {
      set fields [split $line " "]
      if {[llength $fields] == 2} {
        dict set names [lindex $fields 0] [string map {\\. . \\/ /} [lindex $fields 1]]
      } else {
        set mapping 0
      }
    } elseif {$mapping && $line ne ""} {
      set mapping 0
    }
  }
  close $file
  return $caps
}

# Libraries of the three corners, RC and routing layers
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

# Detailed routing of the repaired database, then timing extracted afresh
proc route_and_report {} {
  global out design tag platform sdc_func
  set violations [route_detailed $out/drc.rpt]
  if {![design_is_routed]} {
    write_db $out/failed.odb
    error "detailed routing left unrouted nets; see $out/drc.rpt"
  }
  set file [open $out/${tag}_violations.txt w]
  puts $file "router violations: $violations"
  close $file
  write_db $out/$design.odb
  wire_report $out/clock_wires.txt detailed_route clock
  wire_report $out/ring_wires.txt detailed_route ring

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/after.spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner $out/after.spef
  }
  read_sdc $sdc_func
  timing_summary $out/timing.txt
  report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/paths_slow.txt
  report_checks -scenes {slow fast typ} -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold.txt
  report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
}

# A further try at the routing after DRT-1231 (flow/retry.tcl)
set tag round1
if {[info exists ::env(ROUTE_RETRY_DB)]} {
  read_db $::env(ROUTE_RETRY_DB)
  load_corners
  set ::clock_tree_built 1
  nudge_instances $::env(ROUTE_RETRY_NUDGE)
  route_and_report
  exit
}

# One round. A second round on the first one's routed database stopped in
# the resizer (RSZ-0074: a global route that reaches only some of a net's
# pins), with incremental global routing and with a fresh global route of
# the whole design alike, so it was taken out.
set input $build/route/$design.odb
extract $input $out/${tag}_before.spef
read_db $input
load_corners

# The SDC is read after the SPEF, so that the port budgets count from the
# extracted clock arrival.
foreach corner {slow fast typ} {
  read_spef -corner $corner $out/${tag}_before.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
timing_summary $out/${tag}_timing_before.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/${tag}_paths_slow_before.txt
report_checks -scenes {slow fast typ} -path_delay min -group_path_count 10 -digits 1 > $out/${tag}_paths_hold_before.txt
report_check_types -max_slew -max_capacitance -violators > $out/${tag}_electrical_before.txt

# Cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Fill and decap leave, so that new and resized cells find room. The hold
# margin covers the shift between these parasitics and sign-off's, which
# extracts afresh. Case analysis hides the scan enable's fanout from
# repair_design, as in the earlier stages.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set setup_options {-setup_margin 5 -skip_gate_cloning}
repair_timing -setup {*}$setup_options
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15
repair_timing -setup {*}$setup_options
puts "buffers joining fences: [join_fences]"

# Gate clones would belong to no fence, so repair makes none. Hold buffers
# of the ring inputs stand outside the ring strips, as in the earlier stages.
foreach name {ring_stage1 ring_stage2} {
  set group [lindex [[$block findRegion $name] getGroups] 0]
  foreach inst [$group getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      $group removeInst $inst
    }
  }
}

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "new or resized cells: [llength $changed]"
if {[catch {detailed_placement -max_displacement {60 40}} message]} {
  write_db $out/failed.odb
  error $message
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted for new or resized cells: [dict size $touched]"

# Detours: a net with more wire capacitance than 0.25 fF/um over twice its
# pins' half perimeter plus 20 um is routed again
set micron [$block getDbUnitsPerMicron]
set detours 0
dict for {name capacitance} [spef_caps $out/${tag}_before.spef] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $touched $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  if {$capacitance * 1000 > 0.25 * (2 * $perimeter + 20)} {
    odb::dbWire_destroy $wire
    incr detours
  }
}
puts "detoured nets rerouted: $detours"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Fill again, then route
fill_gaps
write_db $out/pre_route.odb
if {[catch {route_and_report} message]} {
  puts "detailed routing stopped: $message"
  route_tries $script $out/pre_route.odb $message $out
}
file delete $out/pre_route.odb
