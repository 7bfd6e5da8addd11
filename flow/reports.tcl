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
