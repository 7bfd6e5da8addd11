# Reports shared by the stages after placement

proc timing_summary {path} {
  set file [open $path w]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts $file [format "%-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }
  close $file
}

# Clock arrival at the slow corner for all registers, the port registers and
# the SRAM clock pins, and the clock cells by master
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return "none"
  }
  set sum 0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  format "min %6.1f  p5 %6.1f  median %6.1f  mean %6.1f  p95 %6.1f  max %6.1f ps (%d)" \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] [lindex $sorted [expr {$count / 2}]] \
    [expr {$sum / $count}] [lindex $sorted [expr {$count * 19 / 20}]] [lindex $sorted end] $count
}

proc port_registers {} {
  set registers {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [string map {\\ {}} [regsub {/[^/]*$} [get_full_name $pin] {}]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [string map {\\ {}} [regsub {/[^/]*$} [get_full_name $pin] {}]] 1
    }
  }
  return $registers
}

proc tree_figures {path scene} {
  set ports [port_registers]
  set all {}
  set port {}
  set macro {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      lappend all $arrival
      if {[dict exists $ports [string map {\\ {}} [$inst getName]]]} {
        lappend port $arrival
      }
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
          lappend macro [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set furthest 0
  foreach arrival $port {
    set furthest [expr {max($furthest, abs($arrival - $mean))}]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict incr cells [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
      }
    }
  }
  set file [open $path w]
  puts $file "clock arrival, $scene corner"
  puts $file "  registers       [spread $all]"
  puts $file "  port registers  [spread $port]"
  puts $file "  SRAM clock pins [spread $macro]"
  puts $file [format "  port registers from the mean: at most %.1f ps" $furthest]
  puts $file "clock cells: $cells"
  close $file
}

# Rectilinear minimum spanning tree over a net's pin centres, in microns.
# The Steiner tree that a router aims at is at most this long.
proc spanning_tree {net} {
  set points {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reached [lrepeat $count 0]
  set distance [lrepeat $count 1e18]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $reached $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset reached $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $reached $i]} {
        lassign [lindex $points $i] x y
        set d [expr {abs($x - $bx) + abs($y - $by)}]
        if {$d < [lindex $distance $i]} {
          lset distance $i $d
        }
      }
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routed wire of every clock net ("clock") or of every ring wire across the
# SRAM block ("ring") against the half perimeter of its pins' box and their
# spanning tree, from the global route ("global_route") or the detailed
# routing ("detailed_route") in this session. A net counts as a detour where
# its wire is over twice the spanning tree and at least 10 um longer; the
# listing goes worst first by wire over the tree.
proc wire_report {path source kind} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  set trees {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {$kind eq "clock" ? [$net getSigType] ne "CLOCK" : ![string match ring_wire_* [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} {
      continue
    }
    dict set boxes [$net getName] [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    dict set trees [$net getName] [spanning_tree $net]
  }
  if {![dict size $boxes]} {
    error "wire report: no $kind net"
  }
  set nets {}
  foreach name [dict keys $boxes] {
    lappend nets [get_nets $name]
  }
  report_wire_length -net $nets -$source -file $path.raw
  set lengths {}
  set file [open $path.raw]
  while {[gets $file line] >= 0} {
    if {[regexp {^(grt|drt): (\S+) ([0-9.]+) ([0-9]+)} $line -> tool name length pins]} {
      dict set lengths [string map {\\ {}} $name] [list $length $pins]
    }
  }
  close $file
  file delete $path.raw
  set rows {}
  set missing 0
  dict for {name box} $boxes {
    set key [string map {\\ {}} $name]
    if {![dict exists $lengths $key]} {
      incr missing
      continue
    }
    lassign [dict get $lengths $key] length pins
    set tree [dict get $trees $name]
    lappend rows [list [expr {$length / max($tree, 1.0)}] $length $box $tree $pins $key]
  }
  if {$missing} {
    error "wire report: $missing $kind nets have no $source length"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    lassign $row ratio length box tree
    if {$length > 2 * $tree && $length > $tree + 10} {
      incr over
    }
  }
  set file [open $path w]
  puts $file [format "%s nets from the %s: %d, routed over twice their spanning tree: %d" \
    $kind [string map {_ " "} $source] [llength $rows] $over]
  puts $file [format "%10s %10s %10s %7s %5s  %s" "wire (um)" "box (um)" "tree (um)" ratio pins net]
  foreach row [lrange $rows 0 19] {
    lassign $row ratio length box tree pins name
    puts $file [format "%10.1f %10.1f %10.1f %7.2f %5d  %s" $length $box $tree $ratio $pins $name]
  }
  close $file
  return $over
}
