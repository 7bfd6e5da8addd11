# Read-back of the hand-off views, and the Liberty's port arcs against the
# block's flat timing at every corner

source [file join [file dirname [info script]] settings.tcl]
set views [expr {[info exists ::env(VIEWS_DIR)] ? [file normalize $::env(VIEWS_DIR)] : "$build/views"}]
set check $views/check
set script [file normalize [info script]]
set final $build/finish/$design.odb
set corners {ss tt ff}
set modes {func shift}

proc corner_libs {corner} {
  set kit [string toupper $corner]
  concat [kit_libs L $kit] [kit_libs SL $kit] $::macro_libs [driver_lib $kit]
}

# Worst setup and hold slack at every endpoint
proc endpoint_slacks {path} {
  set file [open $path w]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      puts $file [format "%s %s %.3f" $side [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  }
  close $file
}

# Worst setup and hold slack of the paths from each input and to each
# output but the clock, INF where there is none. The slack property of a
# port won't do: where case analysis cuts off its fanout, it reads minus the
# input delay.
proc port_arcs {path} {
  set file [open $path w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slacks {}
    foreach side {max min} {
      if {[get_property $port direction] eq "input"} {
        set end [find_timing_paths -from $port -path_delay $side]
      } else {
        set end [find_timing_paths -to $port -path_delay $side]
      }
      if {$end eq ""} {
        lappend slacks INF
      } else {
        lappend slacks [format %.3f [get_property $end slack]]
      }
    }
    puts $file "[get_full_name $port] [get_property $port direction] [join $slacks]"
  }
  close $file
}

set step [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : "main"}]

# Flat timing of one mode and corner on the views' SPEF and SDC
if {$step eq "flat"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  read_db $final
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_spef $views/${design}_$corner.spef
  read_sdc $views/$design.$mode.$corner.sdc
  endpoint_slacks $check/endpoints.$mode.$corner
  if {$mode eq "func"} {
    port_arcs $check/flat.derated.$corner
    unset_timing_derate
    port_arcs $check/flat.underated.$corner
  }

  # Parasitics on every net with a load. Unused SRAM outputs have none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated 0
  foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
      puts "unannotated: $name"
    }
  }
  if {$unannotated} {
    error "$unannotated drivers with a load have no parasitics in ${design}_$corner.spef"
  }
  exit
}

# The Liberty and abstract as a black box under a top level of the same ports
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  read_lef $tech_lef
  read_lef $views/$design.lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty $views/${design}_$corner.lib
  read_verilog $check/top.v
  link_design ${design}_top
  read_sdc $views/$design.func.$corner.sdc
  port_arcs $check/model.derated.$corner
  unset_timing_derate
  port_arcs $check/model.underated.$corner
  exit
}

# LVS netlist on the kit's LEF, every supply pin connected
if {$step eq "lvs"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $views/$design.pg.v
  link_design $design
  set insts [[ord::get_db_block] getInsts]
  set open 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  puts "instances [llength $insts], supply pins open $open"
  if {[llength $insts] != $::env(VIEW_COUNT) || $open} {
    error "LVS netlist has [llength $insts] instances ($::env(VIEW_COUNT) in the database) and $open open supply pins"
  }
  exit
}

# Simulation netlist on the Liberty alone, and every SDC on it
if {$step eq "netlist"} {
  foreach lib [corner_libs ss] {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  set count [llength [get_cells *]]
  puts "instances $count"
  if {$count != $::env(VIEW_COUNT)} {
    error "netlist has $count instances, $::env(VIEW_COUNT) with a function in the database"
  }
  foreach mode $modes {
    foreach corner $corners {
      read_sdc $views/$design.$mode.$corner.sdc
    }
  }
  exit
}

file delete -force $check
file mkdir $check
set problems {}
proc problem {view message} {
  lappend ::problems "$view: $message"
  puts "VIEWS FAIL $view: $message"
}

proc run_step {name {tool openroad}} {
  set log $::check/$name.log
  if {[catch {exec $tool -no_init -no_splash -threads $::threads -exit $::script >& $log}]} {
    error "VIEWS FAIL $name: session failed, see $log"
  }
}

# Every view there
set files [list $design.gds $design.lef $design.v $design.pg.v]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
  foreach mode $modes {
    lappend files $design.$mode.$corner.sdc
  }
}
foreach file $files {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    error "VIEWS FAIL $file: missing or empty"
  }
}

# SDC standing alone, with plain port delays
foreach mode $modes {
  foreach corner $corners {
    set file [open $views/$design.$mode.$corner.sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s} $text]} {
      problem $design.$mode.$corner.sdc "sources another file"
    }
    foreach word {at_mean_arrival -reference_pin} {
      if {[string first $word $text] >= 0} {
        problem $design.$mode.$corner.sdc "uses $word"
      }
    }
  }
}

# GDS: the signed-off file, with one top cell inside the die
if {[catch {exec cmp -s $build/finish/$design.gds $views/$design.gds}]} {
  problem $design.gds "differs from $build/finish/$design.gds"
}
set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
box = layout.top_cell().dbbox()
print(" ".join(cell.name for cell in layout.top_cells()), box.left, box.bottom, box.right, box.top)
}
if {[catch {exec python3 -c $reader $views/$design.gds} result]} {
  error "VIEWS FAIL $design.gds: $result"
}
read_db $final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $result tops left bottom right top
if {$tops ne $design || $left < -0.001 || $bottom < -0.001 \
      || $right > [$die dx] / double($dbu) + 0.001 || $top > [$die dy] / double($dbu) + 0.001} {
  problem $design.gds "top cells $tops, extent $left $bottom $right $top um"
}

# Abstract against the database: every pin on its layer and edge, the
# supply pins on M8 and M9, obstructions over M1 to M7 only
if {[catch {read_lef $views/$design.lef} result]} {
  error "VIEWS FAIL $design.lef: $result"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "VIEWS FAIL $design.lef: no macro $design"
}
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  problem $design.lef "class [$master getType], [$master getWidth] x [$master getHeight] dbu against the die's [$die dx] x [$die dy]"
}
proc shapes {boxes dx dy} {
  lmap box $boxes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
  }
}
set edges {}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    problem $design.lef "no pin $name"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    lappend expected {*}[shapes [$bpin getBoxes] [$die xMin] [$die yMin]]
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    lappend drawn {*}[shapes [$mpin getGeometry] 0 0]
  }
  if {[lsort $drawn] ne [lsort $expected]} {
    problem $design.lef "pin $name has [llength $drawn] shapes unlike its [llength $expected] in the database"
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    problem $design.lef "pin $name is [$mterm getIoType] [$mterm getSigType], [$bterm getIoType] [$bterm getSigType] in the database"
  }
  set layers [lsort -unique [lmap shape $drawn {lindex $shape 0}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lsearch -all -inline -regexp $layers {^M[89]$}] ne {M8 M9}} {
      problem $design.lef "supply pin $name on $layers"
    }
    continue
  }
  incr signals
  set edge ""
  foreach shape $drawn {
    lassign $shape layer x0 y0 x1 y1
    foreach {side touches} [list west [expr {$x0 == 0}] east [expr {$x1 == [$die dx]}] \
                              south [expr {$y0 == 0}] north [expr {$y1 == [$die dy]}]] {
      if {$touches} {
        set edge "$side $layer"
      }
    }
  }
  if {$edge eq ""} {
    problem $design.lef "pin $name is on no edge"
  } else {
    dict incr edges $edge
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  problem $design.lef "[llength [$master getMTerms]] pins, [llength [$block getBTerms]] in the database"
}
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  problem $design.lef "obstructions on $blocked"
}

# Liberty: read, and a pin for every signal pin of the abstract
foreach corner $corners {
  set library ${design}_$corner
  if {[catch {read_liberty $views/$library.lib} result]} {
    error "VIEWS FAIL $library.lib: $result"
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    error "VIEWS FAIL $library.lib: no cell $design"
  }
  set missing 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [get_lib_pins -quiet $library/$design/[$mterm getName]] eq ""} {
      incr missing
    }
  }
  if {$missing} {
    problem $library.lib "$missing pins of the abstract missing"
  }
}

# Top level for the black box, with the ports of the simulation netlist
set source [open $views/$design.v]
set ports {}
set declarations {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations " $direction $range$name;"
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $source
set top [open $check/top.v w]
puts $top "module ${design}_top ([join $ports {, }]);"
puts $top [join $declarations \n]
puts $top " $design u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $top "endmodule"
close $top

# Netlists
set physical [llength [$block getInsts]]
set functional [llength [lsearch -all -inline -not -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(FILLER|DECAP|TAPCELL)}]]
set ::env(VIEW_CHECK) lvs
set ::env(VIEW_COUNT) $physical
run_step lvs
set ::env(VIEW_CHECK) netlist
set ::env(VIEW_COUNT) $functional
run_step netlist sta

# Black box and flat timing by corner
foreach corner $corners {
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_CHECK) model
  run_step model.$corner
  set ::env(VIEW_CHECK) flat
  foreach mode $modes {
    set ::env(VIEW_MODE) $mode
    run_step flat.$mode.$corner
  }
}

# Names that matched nothing, in any session
foreach log [glob $check/*.log] {
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp -nocase {warning.*(not found|matched nothing)} $line]} {
      problem [file rootname [file tail $log]] $line
    }
  }
  close $file
}

# Port arcs, under the SDC's derates and without them
proc read_arcs {path} {
  set table {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name direction late early
    dict set table $name [list $direction $late $early]
  }
  close $file
  return $table
}
set arcs {
  input {{setup 1} {hold 2}}
  output {{"clock to output, max" 1} {"clock to output, min" 2}}
}
set variants {derated underated}
set pairs {}
set summary {}
foreach corner $corners {
  foreach variant $variants {
    set flat [read_arcs $check/flat.$variant.$corner]
    set model [read_arcs $check/model.$variant.$corner]
    dict for {port entry} $flat {
      if {![dict exists $model $port]} {
        problem ${design}_$corner.lib "no port $port in the black box"
        continue
      }
      foreach arc [dict get $arcs [lindex $entry 0]] {
        lassign $arc name index
        set flat_slack [lindex $entry $index]
        set model_slack [lindex [dict get $model $port] $index]
        if {$flat_slack eq "INF" && $model_slack eq "INF"} {
          continue
        }
        if {$flat_slack eq "INF" || $model_slack eq "INF"} {
          problem ${design}_$corner.lib "$port $name, $variant: $model_slack ps, flat $flat_slack ps"
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        dict set pairs [list $corner $port $name] $variant [list $flat_slack $model_slack $difference]
        set key [list $variant $corner $name]
        if {![dict exists $summary $key]} {
          dict set summary $key [list 0 $flat_slack $model_slack $difference $difference]
        }
        lassign [dict get $summary $key] count worst_flat worst_model low high
        dict set summary $key [list [incr count] [expr {min($worst_flat, $flat_slack)}] \
          [expr {min($worst_model, $model_slack)}] [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
      }
    }
  }
}

# Generated SDC against the committed one, as the slack at every endpoint
# of the flat block
proc read_endpoints {path} {
  set table {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line side name slack
    dict set table "$side $name" $slack
  }
  close $file
  return $table
}
set sdc_rows {}
foreach mode $modes {
  foreach corner $corners {
    set sdc $design.$mode.$corner.sdc
    set committed [read_endpoints $views/work/endpoints.$mode.$corner.committed]
    set generated [read_endpoints $check/endpoints.$mode.$corner]
    set largest 0.0
    dict for {key before} $committed {
      if {![dict exists $generated $key]} {
        problem $sdc "no path to $key"
        continue
      }
      set largest [expr {max($largest, abs([dict get $generated $key] - $before))}]
    }
    foreach key [dict keys $generated] {
      if {![dict exists $committed $key]} {
        problem $sdc "a path to $key, none under the committed SDC"
      }
    }
    lappend sdc_rows [list $mode $corner [dict size $committed] $largest]
    if {[dict size $committed] == 0 || $largest > 0.01} {
      problem $sdc [format "%d endpoint slacks, differing by up to %.3f ps from the committed SDC" [dict size $committed] $largest]
    }
  }
}

# Report
set file [open $views/work/parasitics.txt]
set parasitics [string trim [read $file]]
close $file
set lines [list "$design hand-off views, read back" "" \
  "Database    $final" \
  "Views       $views" \
  "Parasitics  $parasitics" "" \
  "Each view was read by the tool that uses it: the GDS (the signed-off file," \
  "one top cell), the abstract against the database ($signals signal pins, VDD" \
  "and VSS on M8 and M9, obstructions on M1 to M7), the Liberty at SS, TT and FF" \
  "as a black box, the LVS netlist on the kit's LEF ($physical instances), the" \
  "simulation netlist on the Liberty ($functional instances), every SDC on that" \
  "netlist, and each corner's SPEF with its SDC on the database." "" \
  "Signal pins by edge and layer"]
foreach edge [lsort [dict keys $edges]] {
  lappend lines [format "  %-10s %4d" $edge [dict get $edges $edge]]
}
lappend lines "" \
  "Port arcs in func mode: the slack of the Liberty as a black box against that" \
  "of the flat block on its SPEF, both under the corner's generated SDC, in ps." \
  "A positive difference is optimism in the Liberty. write_timing_model leaves" \
  "the derates out of the Liberty and gives each output its latest clock-to-output" \
  "delay only. Under the SDC's derates the input constraints miss the derates on" \
  "the clock and data paths inside the block. Without derates, what remains is" \
  "the error of the model itself."
foreach variant $variants {
  lappend lines "" [expr {$variant eq "derated" ? "With the SDC's derates" : "Without derates"}] "" \
    [format "%-6s %-22s %5s %10s %10s %10s %10s" corner arc ports flat Liberty "diff min" "diff max"]
  dict for {key values} $summary {
    lassign $key kind corner name
    if {$kind eq $variant} {
      lassign $values count worst_flat worst_model low high
      lappend lines [format "%-6s %-22s %5d %10.1f %10.1f %10.1f %10.1f" [string toupper $corner] $name $count $worst_flat $worst_model $low $high]
    }
  }
}
lappend lines "" \
  "Generated SDC against the committed SDC: the largest difference in the slack" \
  "of an endpoint of the flat block, in ps" "" \
  [format "%-6s %-6s %9s %10s" mode corner slacks largest]
foreach row $sdc_rows {
  lassign $row mode corner count largest
  lappend lines [format "%-6s %-6s %9d %10.3f" $mode [string toupper $corner] $count $largest]
}
lappend lines "" "Problems: [expr {[llength $problems] ? [llength $problems] : "none"}]"
foreach line $problems {
  lappend lines "  $line"
}
puts [join $lines \n]

set report [open $check/readback.txt w]
puts $report [join $lines \n]
puts $report "\nPort arcs by port, with the SDC's derates and without\n"
puts $report [format "%-6s %-20s %-22s %9s %9s %9s %9s %9s %9s" corner port arc flat Liberty diff flat Liberty diff]
dict for {key values} $pairs {
  lassign $key corner port name
  set line [format "%-6s %-20s %-22s" [string toupper $corner] $port $name]
  foreach variant $variants {
    if {[dict exists $values $variant]} {
      append line [format " %9.1f %9.1f %9.1f" {*}[dict get $values $variant]]
    } else {
      append line [format " %9s %9s %9s" - - -]
    }
  }
  puts $report $line
}
close $report

if {[llength $problems]} {
  error "VIEWS FAIL: [llength $problems] problems, see $check/readback.txt"
}
file copy -force $check/readback.txt $views/readback.txt
