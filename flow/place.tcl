# Placement: scan flops, global placement, scan chains, repair at both corners

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] ring.tcl]
set_thread_count $threads
set out [stage place]
read_db $build/pdn/$design.odb
read_libraries
bar_cells
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
puts "scan flops: [scan_swap]"
global_connect

# Ring wire drivers and repeaters
puts "ring repeaters: [ring_repeaters] a strip"
global_connect

# Global placement
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
write_db $out/global.odb

# Scan chains
scan_stitch 16 $out/scan_chains.txt

# A buffer at every port, so that the outside load and driver meet no logic
buffer_ports

# Repair at both corners
# Case analysis hides the scan enable's fanout from repair
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
puts "buffers joining fences: [join_fences]"
detailed_placement -max_displacement {60 60}

# Again for what legalization cost
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
puts "buffers joining fences: [join_fences]"
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
write_db $out/$design.odb

# Timing
estimate_parasitics -placement
set file [open $out/timing.txt w]
foreach scene {slow fast} {
  puts $file [format "%-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}

# Worst setup slack between units, to show where the RTL needs stages
set pairs {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 20] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] .] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
  set slack [get_property $path slack]
  set key "$from -> $to"
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack 0]
  }
  lassign [dict get $pairs $key] worst count
  dict set pairs $key [list [expr {min($worst, $slack)}] [incr count]]
}
set rows {}
dict for {key value} $pairs {
  lappend rows [list {*}$value $key]
}
puts $file "\nendpoints within 20 ps of failing at the slow corner, by unit"
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count key
  puts $file [format "  %-36s worst %7.1f ps %7d endpoints" $key $worst $count]
}
close $file
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out/paths_slow.txt
report_checks -scenes fast -path_delay max -group_path_count 5 -digits 1 > $out/paths_fast.txt
report_design_area > $out/area.txt

# Congestion estimate and pictures
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -allow_congestion
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source [file join [file dirname [info script]] images.tcl]" false

# Congestion and density around the SRAM block and in the fences
set block [ord::get_db_block]
set boxes {}
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set box [$inst getBBox]
    set sram [expr {[llength $sram] ? [list [expr {min([lindex $sram 0], [$box xMin])}] [expr {min([lindex $sram 1], [$box yMin])}] [expr {max([lindex $sram 2], [$box xMax])}] [expr {max([lindex $sram 3], [$box yMax])}]] : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  }
}
lassign $sram x1 y1 x2 y2
set dbu [$block getDbUnitsPerMicron]
dict set boxes "sram block and 10 um around" [list [expr {$x1 / $dbu - 10}] [expr {$y1 / $dbu - 10}] [expr {$x2 / $dbu + 10}] [expr {$y2 / $dbu + 10}]]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set boxes [$region getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set die [$block getDieArea]
dict set boxes die [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set file [open $out/congestion.txt w]
puts $file [format "%-28s %14s %14s %14s" area "routing mean" "routing max" "density mean"]
foreach {name box} $boxes {
  lassign $box bx1 by1 bx2 by2
  set line [format "%-28s" $name]
  foreach {map want} {congestion mean congestion max density mean} {
    set csv [open $out/$map.csv]
    gets $csv
    set sum 0
    set count 0
    set peak 0
    while {[gets $csv row] >= 0} {
      lassign [split $row ,] tx1 ty1 tx2 ty2 value
      set x [expr {($tx1 + $tx2) / 2}]
      set y [expr {($ty1 + $ty2) / 2}]
      if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
        set sum [expr {$sum + $value}]
        set peak [expr {max($peak, $value)}]
        incr count
      }
    }
    close $csv
    append line [format " %13.1f%%" [expr {$want eq "max" ? $peak : ($count ? $sum / $count : 0)}]]
  }
  puts $file $line
}
close $file
