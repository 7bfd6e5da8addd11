# ECO patch: release 1.2's new and changed registers, with the fan-in cones
# that flow/sat_cones.tcl found, copied into release 1.1's final database.
# Every cell of the release stays where it is.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stubs.tcl]
source [file join [file dirname [info script]] retry.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $threads
set out [stage sat_patch]

read_db $::env(RELEASE_ODB)
load_corners
source $out/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# The finish stage's stubs on unloaded macro pins go back to obstructions
# until the routing is done
foreach pin [unloaded_macro_pins] {
  set wire [[[lindex $pin 0] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "stub obstructions: [stub_obstructions]"

# Fill goes back once the new cells are placed
global_route -start_incremental
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start $inst [$inst getPlacementStatus]
}

# Boundary nets of the cones in the release's database
proc release_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "ECO patch: no port $name"
      }
      return [$port getNet]
    }
    register {
      global instances
      set inst [$block findInst $name]
      if {$inst eq "NULL" && [dict exists $instances [plain $name]]} {
        set inst [dict get $instances [plain $name]]
      }
      if {$inst eq "NULL"} {
        error "ECO patch: no register $name"
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[plain $name]"]
        [$inst findITerm QN] connect $net
      }
      return $net
    }
    macro {
      set inst [$block findInst $name]
      return [[$inst findITerm $pin] getNet]
    }
    cell {
      global instances
      if {![dict exists $instances $name]} {
        error "ECO patch: the release has no gate $name"
      }
      set iterm [[dict get $instances $name] findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "ECO patch: $name/$pin is not a driven output"
      }
      return [$iterm getNet]
    }
  }
  error "ECO patch: unknown boundary $source"
}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

# New registers, as scan flops of the same drive and threshold voltage
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set touched {}
foreach entry $sat_added {
  lassign $entry name master d_net qn_net clock
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    error "ECO patch: register $name is a $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO patch: register $name is already in the release"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict set added $inst [list $d_net $qn_net $clock]
}

# Nets of the new netlist: the boundary maps onto the release's nets, the
# rest are created
set nets {}
foreach {net source} $sat_boundary {
  dict set nets $net [release_net $source]
}
set serial 0
proc eco_net {name} {
  global nets block serial
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block eco_net_[incr serial]]
  }
  return [dict get $nets $name]
}

# Cone cells keep their unit's path, so that those of a fenced unit can
# join its fence
set cells {}
set cell_serial 0
foreach entry $sat_cells {
  lassign $entry name master pins
  set path [regsub {\.[^.]*$} $name {}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $path.eco_[incr cell_serial]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set release_net [eco_net $net]
    $iterm connect $release_net
    dict set touched $release_net 1
  }
  lappend cells $inst
}
dict for {inst entry} $added {
  lassign $entry d_net qn_net
  [$inst findITerm D] connect [eco_net $d_net]
  set net [eco_net $qn_net]
  [$inst findITerm QN] connect $net
  dict set touched $net 1
}

# Changed registers take their new cone, and the old one is swept
set removed {}
proc sweep {net} {
  global removed touched start
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    dict unset touched $net
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDFH|ICG|fake)} $master]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] $master]
  dict unset start $driver
  odb::dbInst_destroy $driver
  dict unset touched $net
  odb::dbNet_destroy $net
  # By name, since the handles sort by address and the order of removal
  # decides the numbers that new objects take
  set names {}
  foreach input $inputs {
    lappend names [$input getName]
  }
  foreach name [lsort -unique $names] {
    set input [[ord::get_db_block] findNet $name]
    if {$input eq "NULL"} {
      continue
    }
    dict set touched $input 1
    sweep $input
  }
}
foreach entry $sat_changed {
  lassign $entry name d_net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    error "ECO patch: changed register $name is not a scan flop of the release"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $d_net]
  dict set touched [eco_net $d_net] 1
  sweep $old
}

# A changed register's private cone, the new cells whose every load is
# that register's D pin or another cell of the cone, goes beside the
# register, where the release had the logic that it replaces. Placed at
# the centre of their nets, these cells followed the status count and the
# beat select up to 70 um away from the output register, and the late
# enable of the output beat then drove that wire into D (-45.6 ps at SS
# in the second ECO run).
set new_set {}
foreach inst $cells {
  dict set new_set $inst 1
}
set owner {}
foreach entry $sat_changed {
  set register [$block findInst [lindex $entry 0]]
  set d_net [[$register findITerm D] getNet]
  if {[llength [$d_net getITerms]] != 2 || [llength [$d_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_set [$iterm getInst]]} {
      dict set owner [$iterm getInst] $register
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst $cells {
    if {[dict exists $owner $inst]} {
      continue
    }
    set mine ""
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set mine NONE
      }
      foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm} {
          continue
        }
        incr loads
        set load [$other getInst]
        if {![dict exists $owner $load]} {
          set mine NONE
        } elseif {$mine eq ""} {
          set mine [dict get $owner $load]
        } elseif {$mine ne [dict get $owner $load]} {
          set mine NONE
        }
      }
    }
    if {$loads > 0 && $mine ne "" && $mine ne "NONE"} {
      dict set owner $inst $mine
      set grown 1
    }
  }
}

# Places: a private cone's cells at their register, and every other new
# cell at the centre of the placed pins on its nets, repeated so that
# cells deep in a cone follow their neighbours
set new_cells [concat $cells [dict keys $added]]
set placed {}
foreach inst $new_cells {
  dict set placed $inst 0
}
set private_cells {}
dict for {inst register} $owner {
  lassign [$register getLocation] x y
  $inst setLocation $x $y
  dict set placed $inst 1
  lappend private_cells $inst
}
puts "cells placed beside the changed register that they alone serve: [llength $private_cells]"
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $owner $inst]} {
      continue
    }
    set sx 0
    set sy 0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed $neighbour] && ![dict get $placed $neighbour]} {
          continue
        }
        if {[[$neighbour getMaster] isBlock]} {
          lassign [pin_center $other] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n > 0} {
      $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      dict set placed $inst 1
    }
  }
}
dict for {inst done} $placed {
  if {!$done} {
    error "ECO patch: no placed neighbour for [$inst getName]"
  }
}

# A new input on a release net takes the copy of that net, among the
# release's plain buffers below it, whose pins lie nearest to the cell.
# The match names the net at the root of such a tree, since a buffer's
# output is never a candidate; on the root the read select of the output
# beat took 40 new loads, 16 on a register's QN, and release paths through
# it fell to -81 ps at SS before repair (third ECO run), where the release
# had served those bits from buffered copies beside them.
set new_cell_set {}
foreach inst $cells {
  dict set new_cell_set $inst 1
}
set trees {}
set moved_loads 0
foreach inst $cells {
  lassign [$inst getLocation] cx cy
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {![dict exists $trees $net]} {
      dict set trees $net [release_buffer_tree $net $new_cell_set]
    }
    set tree [dict get $trees $net]
    if {[llength $tree] < 2} {
      continue
    }
    set best $net
    set best_distance ""
    foreach candidate $tree {
      foreach other [$candidate getITerms] {
        if {[dict exists $new_cell_set [$other getInst]]} {
          continue
        }
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best $candidate
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched $best 1
      incr moved_loads
    }
  }
}
puts "new loads moved onto a nearer buffered copy of their release net: $moved_loads"

# New loads off release nets with little slack. A release net on which
# release 1.1 has less than the margin of setup slack at SS (flow/
# sat_slack.tcl) hands its new loads to a buffer, which hangs on the copy
# of the net in its buffer tree with the most slack. The release net then
# keeps its pins and its wires. Left to the repair after routing, the
# buffer's pin on the output beat's advance net and that net's routing
# again cost release 1.1's m_upd_tlast path 9.7 ps (third ECO run).
set release_slack {}
set file [open $::env(RELEASE_SLACK)]
while {[gets $file line] >= 0} {
  if {![string match #* $line]} {
    dict set release_slack [lindex $line 0] [lindex $line 1]
  }
}
close $file
set isolation_margin 20.0
set new_loads {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $release_slack [$net getName]]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
set isolation_count 0
foreach name [lsort [dict keys $new_loads]] {
  set slack [dict get $release_slack $name]
  if {$slack >= $isolation_margin} {
    continue
  }
  set net [$block findNet $name]
  set loads [dict get $new_loads $name]
  set hang $net
  set hang_slack $slack
  foreach candidate [lrange [release_buffer_tree $net $new_cell_set] 1 end] {
    set candidate_name [$candidate getName]
    if {[dict exists $release_slack $candidate_name] && [dict get $release_slack $candidate_name] > $hang_slack} {
      set hang $candidate
      set hang_slack [dict get $release_slack $candidate_name]
    }
  }
  set driver NULL
  foreach iterm [$hang getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $loads] <= 2} {
    set master BUFx2_ASAP7_75t_L
  } elseif {[llength $loads] <= 6} {
    set master BUFx4_ASAP7_75t_L
  } else {
    set master BUFx6f_ASAP7_75t_L
  }
  set path [regsub {\.?[^.]*$} [$driver getName] {}]
  set buffer_name [expr {$path eq "" ? "" : "$path."}]satiso_[incr isolation_count]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
  set output [odb::dbNet_create $block eco_satiso_net_$isolation_count]
  [$buffer findITerm A] connect $hang
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  dict set touched $hang 1
  dict set touched $output 1
  lappend cells $buffer
  lappend new_cells $buffer
  dict set new_cell_set $buffer 1
  puts "isolation: $name ([format %.1f $slack] ps) hands [llength $loads] new loads to [$buffer getName] ($master) on [$hang getName] ([format %.1f $hang_slack] ps)"
}

# Clock: the nearest leaf buffer below the register's clock gate, or on the
# free tree for the clock port
proc leaf_nets {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}
# The driving pin of a clock net, or its port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return [lindex [$net getBTerms] 0]
}
set clock_report [open $out/clocks.txt w]
puts $clock_report "# register leaf_net leaf_driver distance_um"
set clock_net [[$block findBTerm clk] getNet]
dict for {inst entry} $added {
  lassign [lindex $entry 2] kind source
  if {$kind eq "gate"} {
    set gate [$block findInst $source]
    if {$gate eq "NULL"} {
      error "ECO patch: no clock gate $source"
    }
    set root [[$gate findITerm GCLK] getNet]
  } else {
    set root $clock_net
  }
  lassign [$inst getLocation] x y
  set best ""
  set distance -1
  foreach leaf [leaf_nets $root] {
    lassign [pin_center [net_driver $leaf]] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < 0 || $d < $distance} {
      set best $leaf
      set distance $d
    }
  }
  if {$best eq ""} {
    error "ECO patch: no clock leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set touched $best 1
  set driver [net_driver $best]
  set driver_name [expr {[string match *dbITerm* $driver] ? [[$driver getInst] getName] : [$driver getName]}]
  puts $clock_report [format "%s %s %s %.1f" [$inst getName] [$best getName] $driver_name [ord::dbu_to_microns $distance]]
}
close $clock_report

# Scan: each new flop goes into a chain just ahead of the nearest flop on
# its own clock leaf, which keeps the chain's ports and its order by leaf,
# and takes that flop's branch of the scan enable
set chains {}
set chain_of {}
set file [open $::env(RELEASE_CHAINS)]
set header {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+)$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[info exists chain] && [string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
    dict set chain_of [plain [string trim $line]] $chain
  }
}
close $file
set scan_report [open $out/scan_links.txt w]
dict for {inst entry} $added {
  set leaf [[$inst findITerm CLK] getNet]
  lassign [pin_center $inst] x y
  set best ""
  set distance -1
  foreach candidates [list [$leaf getITerms] [$block getInsts]] {
    foreach item $candidates {
      set other [expr {[string match *dbITerm* $item] ? [$item getInst] : $item}]
      if {$other eq $inst || [dict exists $added $other] || ![string match SDFH* [[$other getMaster] getName]]} {
        continue
      }
      lassign [pin_center $other] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < 0 || $d < $distance} {
        set best $other
        set distance $d
      }
    }
    if {$best ne ""} {
      break
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched $enable 1
  set scan_in [$best findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $link
  $scan_in connect [[$inst findITerm QN] getNet]
  dict set touched $link 1
  dict set touched [[$inst findITerm QN] getNet] 1
  set chain [dict get $chain_of [plain [$best getName]]]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members [$best getName]]
  dict set chains $chain [linsert $members $index [$inst getName]]
  puts $scan_report [format "%s ahead of %s in chain %d" [$inst getName] [$best getName] $chain]
}
close $scan_report
set file [open $out/scan_chains.txt w]
puts $file "# chain scan_in scan_out flops inverted"
dict for {chain members} $chains {
  set count [llength $members]
  puts $file "$chain scan_in\[$chain\] scan_out\[$chain\] $count [expr {$count % 2}]"
}
dict for {chain members} $chains {
  puts $file "\nchain $chain"
  foreach name $members {
    puts $file $name
  }
}
close $file

# Fences: a new cell joins the fence that holds every cell of its unit
set unit_groups {}
foreach inst [dict keys $start] {
  set path [regsub {\.[^.]*$} [$inst getName] {}]
  dict set unit_groups $path [$inst getGroup] 1
}
set joined 0
foreach inst $new_cells {
  set path [regsub {\.[^.]*$} [$inst getName] {}]
  if {![dict exists $unit_groups $path]} {
    continue
  }
  set groups [dict keys [dict get $unit_groups $path]]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    [lindex $groups 0] addInst $inst
    incr joined
  }
}
puts "new cells joining fences: $joined"

# Legalization of the new cells alone
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {100 60}
dict for {inst status} $start {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Setup repair of the new logic on placement estimates. The copies of the
# adders come from synthesis at minimum size, and the copy behind
# residual_clipped read -244 ps at SS before this step on the trial on
# the routed database. Every cell of the release and every net with a pin
# of the release is dont-touch, so only new cells are sized and only nets
# between new cells buffered.
foreach inst [$block getInsts] {
  if {[dict exists $start $inst]} {
    $inst setDoNotTouch 1
  }
}
set new_names {}
foreach inst $new_cells {
  dict set new_names $inst 1
}
set held_nets {}
foreach net [$block getNets] {
  set own [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {![dict exists $new_names [$iterm getInst]]} {
      set own 0
      break
    }
  }
  if {!$own && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffer_removal

# Repair buffers get names of the ECO and are legalized like the rest
set repair_serial 0
foreach inst [$block getInsts] {
  if {![dict exists $start $inst] && ![dict exists $new_names $inst]} {
    $inst rename eco_repair_[incr repair_serial]
    lappend new_cells $inst
    dict set new_names $inst 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start $inst]} {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement -max_displacement {100 60}
dict for {inst status} $start {
  $inst setPlacementStatus $status
}
check_placement -verbose
puts "repair buffers: $repair_serial"

# Records
set file [open $out/added.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file
set file [open $out/removed.txt w]
foreach entry $removed {
  puts $file [join $entry]
}
close $file
set file [open $out/touched.txt w]
foreach net [dict keys $touched] {
  puts $file [$net getName]
}
close $file
puts "ECO patch: [llength $new_cells] cells added ([dict size $added] registers), [llength $removed] removed, [dict size $touched] nets to route"

# Global routing of the changed nets, and timing on its estimate
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
fill_gaps
write_db $out/$design.odb

# The release's nets carry no guides in the database, so timing before
# routing is read on placement estimates
estimate_parasitics -placement
eco_paths $out before_routing
