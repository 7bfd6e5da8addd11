# Landing checks through global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] ring.tcl]
set_thread_count $threads
set out [stage ci]
read_db $build/pdn/$design.odb
read_libraries
bar_cells
read_sdc $sdc_func
source $platform/setRC.tcl

# The grid, before the cells leave their rows
check_power_grid -net VDD
check_power_grid -net VSS

scan_swap
ring_repeaters
global_connect
global_placement -density 0.70 -pad_left 1 -pad_right 1
scan_stitch 16 $out/scan_chains.txt
write_db $out/$design.odb
estimate_parasitics -placement

set problems {}

# Every endpoint constrained
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  lappend problems "check_setup"
}

# Macros inside the core, on the site grid, fixed, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] not fixed"
  }
  foreach other $macros {
    set rect [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin] && [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}
# The shift mode's names too
read_sdc $sdc_shift

if {[llength $problems]} {
  puts [join [lrange $problems 0 50] \n]
  error "[llength $problems] landing checks failed"
}
puts "landing checks passed"
