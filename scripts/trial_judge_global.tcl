# Figures for judging a placement or tree trial at global route, sourced at
# the end of flow/route.tcl's "Timing at global route" section in a trial
# build (with "write_db $out/global_routed.odb" and "exit" after it), so that
# the trial stops before detailed routing. Parasitics are the global route's
# estimate at the slow corner; $out/congestion_M*.csv come from the same
# stage. Writes $out/judge.txt and $out/judge_slew.txt:
# - the worst clock slew at a register clock pin, the pins over 60 and 80 ps,
#   and the six worst leaf nets;
# - the signal pins over the slew limit (report_check_types);
# - mean use and the share of full cells on M2 to M6 in the box at the
#   lane's north-east (x 92 to 130 um, y 150 to 208.2 um), where the sixth
#   release run's global route detoured clock and signal nets.
# A missing map or an empty box stops the script with an error.

set judge [open $out/judge.txt w]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend rows [list [get_property [get_pins [$inst getName]/CLK] slew_max] [[[$inst findITerm CLK] getNet] getName]]
  }
}
if {![llength $rows]} {
  error "no register clock pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over60 0
set over80 0
foreach row $rows {
  if {[lindex $row 0] > 60} {
    incr over60
  }
  if {[lindex $row 0] > 80} {
    incr over80
  }
}
puts $judge [format "clock pin slew at SS (GR parasitics): worst %.1f ps, pins over 60: %d, over 80: %d" \
  [lindex $rows 0 0] $over60 $over80]
set seen {}
foreach row $rows {
  if {[dict exists $seen [lindex $row 1]]} {
    continue
  }
  dict set seen [lindex $row 1] 1
  puts $judge [format "  %.1f %s" {*}$row]
  if {[dict size $seen] >= 6} {
    break
  }
}
report_check_types -max_slew -violators > $out/judge_slew.txt

proc judge_box {csv x1 y1 x2 y2} {
  set file [open $csv]
  gets $file
  set sum 0
  set count 0
  set full 0
  while {[gets $file row] >= 0} {
    lassign [split $row ,] a b c d value
    set x [expr {($a + $c) / 2}]
    set y [expr {($b + $d) / 2}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set sum [expr {$sum + $value}]
      incr count
      if {$value >= 100} {
        incr full
      }
    }
  }
  close $file
  if {!$count} {
    error "no congestion cell in the box in $csv"
  }
  return [format "mean %.1f%% full %.1f%%" [expr {$sum / $count}] [expr {100.0 * $full / $count}]]
}
puts $judge "clock nets over twice their spanning tree after repair: [wire_report $out/judge_clock_wires.txt global_route clock]"
puts $judge "ring wires over twice their spanning tree after repair: [wire_report $out/judge_ring_wires.txt global_route ring]"
foreach layer {M2 M3 M4 M5 M6} {
  puts $judge "NE box x 92-130 y 150-208 $layer: [judge_box $out/congestion_$layer.csv 92 150 130 208.2]"
}
close $judge
