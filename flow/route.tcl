# Routing: global route, repair on its parasitics, fill, detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] stubs.tcl]
set_thread_count $threads
set out [stage route]
read_db $build/cts/$design.odb
read_libraries
bar_cells
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Room for the stubs that the finish stage puts on unloaded macro pins
puts "obstructions for stubs on unloaded macro pins: [stub_obstructions]"

# Global route
# At the platform's flat 0.25, the placed design used 35% of M2 and 47% of
# M3, and 4 to 21% of M4 to M7. M2 and M3 also carry the pin access of
# every cell, so they keep more room for the detailed router, and the upper
# layers take the longer wires. Overflow stops the stage.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
puts "clock nets over twice their spanning tree at global route: [wire_report $out/clock_wires_global.txt global_route clock]"
puts "ring wires over twice their spanning tree at global route: [wire_report $out/ring_wires_global.txt global_route ring]"

# Congestion pictures, and maps by layer
set layers {M2 M3 M4 M5 M6 M7}
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source [file join [file dirname [info script]] images.tcl]
  foreach layer [list $layers] {
    gui::set_heatmap Routing Layer \$layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing \$out/congestion_\$layer.csv
  }" false

# Mean congestion by layer around the SRAM block, in the fences and over
# the die
proc mean_in {csv x1 y1 x2 y2} {
  set file [open $csv]
  gets $file
  set sum 0
  set count 0
  while {[gets $file row] >= 0} {
    lassign [split $row ,] tx1 ty1 tx2 ty2 value
    set x [expr {($tx1 + $tx2) / 2}]
    set y [expr {($ty1 + $ty2) / 2}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  close $file
  return [expr {$count ? $sum / $count : 0}]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set boxes {}
dict set boxes "sram block and 10 um around" [list \
  [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 10}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 10}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 10}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 10}]]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set boxes [$region getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set die [$block getDieArea]
dict set boxes die [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set file [open $out/congestion.txt w]
puts $file [format "%-28s%s" area [join [lmap layer [concat All $layers] {format %7s $layer}] ""]]
foreach {name box} $boxes {
  set line [format "%-28s" $name]
  foreach map [concat congestion [lmap layer $layers {string cat congestion_ $layer}]] {
    append line [format " %5.1f%%" [mean_in $out/$map.csv {*}$box]]
  }
  puts $file $line
}
close $file

# Repair on global-route parasitics
# The margins cover part of what extraction takes back. The ECO stage
# finishes the repair on extracted parasitics. Case analysis hides the scan enable's fanout from repair_design. Hold is
# repaired with scan_en low, as in the functional mode, where the scan
# inputs are timed too, and with the delay cells freed as in the tree stage.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10

# Legalize, and route again what moved. Hold buffers of the ring inputs
# stand outside the ring strips.
global_route -start_incremental
puts "buffers joining fences: [join_fences]"
set block [ord::get_db_block]
foreach name {ring_stage1 ring_stage2} {
  set group [lindex [[$block findRegion $name] getGroups] 0]
  foreach inst [$group getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      $group removeInst $inst
    }
  }
}
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
check_placement -verbose

# Timing at global route
estimate_parasitics -global_routing
timing_summary $out/timing.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/paths_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold.txt
report_design_area > $out/area.txt

# A placement or tree trial stops here and is judged at global route
if {[info exists ::env(ROUTE_STOP_AT_GLOBAL)]} {
  source $root/scripts/trial_judge_global.tcl
  write_db $out/global_routed.odb
  exit
}

# Antennas
# The kit has neither antenna rules nor a diode cell, so the check finds
# nothing here and the repair does not run.
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# Decap and fill
# The decap cells carry M1 inside, so they go in before detailed routing,
# where the router sees them. The fill must close every gap, and only the
# fillers come in odd widths, so both go in together, each in both flavours
# because the filler placer matches the implant of the cells beside a gap.
set fill {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# Detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {![design_is_routed]} {
  write_db $out/failed.odb
  error "detailed routing left unrouted nets; see $out/drc.rpt"
}

# Violations that the router leaves go to the ECO stage, which reroutes
# their nets
set file [open $out/violations.txt w]
puts $file "router violations: $violations"
close $file
check_antennas -report_file $out/antennas.txt
write_db $out/$design.odb
