# Clock tree: registers first, macros hung on it afterwards, hold at both corners

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $threads
set out [stage cts]
read_db $build/place/$design.odb
read_libraries
bar_cells
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wires are at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# Clock gates at the centre of their registers, so that each gated branch
# starts where its sinks are and the builder can balance it against the
# free branches
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend points [list $iterm {*}[pin_center $iterm]]
    }
  }
  if {[llength $points]} {
    lassign [centroid $points] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    incr gates
  }
}
puts "clock gates moved to their registers: $gates"
detailed_placement -max_displacement {60 60}

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. Their clock pins come off the net during the build.
set macro_clocks {}
set macro_file [open $out/macro_clocks.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks $iterm [$iterm getNet]
      puts $macro_file "[$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      $iterm disconnect
    }
  }
}

close $macro_file

set clock_buffer_root [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Dummy loads stop the build (CTS-0118: no master for an SLVT inverter)
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
write_db $out/built.odb

# The clock port's driver sees the whole root net: about 70 um to the root
# buffer and more to the builder's delay buffer. In the third release run's
# tree, the legalizer moved that delay buffer 25 um further and every
# register's clock came 20 ps later (137 to 170 ps of slew at the root
# buffer). A buffer of its own takes that net over, at the nearest rows to
# the port: the port faces the SRAM block, so that is the west side of the
# channel, 18 um away (the legalizer otherwise takes it 30 um north, past
# the ring strip). The builder's delay buffers on the root net go there too.
set port_buffer [odb::dbInst_create $block $clock_buffer_root clkbuf_port_clk]
set root_net [odb::dbNet_create $block clknet_port_clk]
$root_net setSigType CLOCK
set clk_net [$block findNet clk]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $clk_net
[$port_buffer findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set channel [$block findRegion channel]
set channel_box [lindex [$channel getBoundaries] 0]
set channel_group [lindex [$channel getGroups] 0]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_cells [list $port_buffer]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
    lappend root_cells [$iterm getInst]
  }
}
foreach inst $root_cells {
  $inst setLocation [$channel_box xMin] $y
  $inst setPlacementStatus PLACED
  $channel_group addInst $inst
  set y [expr {$y + 2 * [$clock_buffer_root getHeight]}]
}

# Each macro gets a buffer of its own beside its clock pin, driven from the
# net above the leaf buffer of the nearest register on the same branch, so
# that its 25 fF pin loads no register leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    lappend leaves [list {*}[pin_center $inst] $net [clock_branch $net]]
  }
}
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {iterm root} $macro_clocks {
  lassign [pin_center $iterm] x y
  set best $root
  set nearest -1
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net leaf_root
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_root eq $root && ($nearest < 0 || $distance < $nearest)} {
      set nearest $distance
      set best $net
    }
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set best [[[$driver getInst] findITerm A] getNet]
    }
  }
  set macro [$iterm getInst]
  set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clk_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$macro getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$x - [$clock_buffer getWidth] - 200}]
  } else {
    set x [expr {$x + 200}]
  }
  $buffer setLocation $x [expr {$y - [$clock_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_func

puts "clock latency after the build: [latency_spread]"
puts "leaf buffers for registers on branch nets: [branch_leaves 20 30 BUFx8_ASAP7_75t_L], copies of wide leaves: $leaf_clones"
read_sdc $sdc_func
puts "leaf buffers for crowded leaves: [crowded_leaves 40 10 BUFx8_ASAP7_75t_L]"
puts "clock latency with those: [latency_spread]"
read_sdc $sdc_func
foreach pass {1 2} {
  puts "late clock gates one level up: [late_gates 20 40]"
  read_sdc $sdc_func
}
puts "clock latency with those: [latency_spread]"
read_sdc $sdc_func
foreach pass {1 2} {
  puts "port registers on leaves of their own: [port_leaves 15 40]"
  read_sdc $sdc_func
}
puts "port registers on branches of their own: [gate_branches 15 40]"
read_sdc $sdc_func
estimate_parasitics -placement
tree_figures $out/tree.txt slow

# Chains again, by clock leaf
lassign [scan_restitch 16 $out/scan_chains.txt] flops removed branches
puts "scan chains: $flops flops on $branches clock branches, $removed old chain buffers removed"
global_connect

# Long links of the new chains, and the macro clock buffers
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
puts "buffers joining fences: [join_fences]"
detailed_placement -max_displacement {60 60}

estimate_parasitics -placement
write_db $out/tree.odb
report_clock_skew > $out/skew.txt
timing_summary $out/timing_tree.txt

# Hold at both corners with scan_en held low, as in the functional mode.
# The scan inputs are timed there too, so the shift links get repaired.
# Every input port register needs about 100 ps at the slow corner, because
# the inputs arrive at the mean clock latency with no minimum delay and OCV
# takes 5% of 520 ps from each side, so the delay cells are freed for it.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
puts "buffers joining fences: [join_fences]"

# The ring strips hold only the ring's registers, so the ring inputs' hold
# buffers stand just outside them
set ring_hold 0
foreach name {ring_stage1 ring_stage2} {
  set group [lindex [[$block findRegion $name] getGroups] 0]
  foreach inst [$group getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      $group removeInst $inst
      incr ring_hold
    }
  }
}
puts "buffers moved out of the ring strips: $ring_hold"
detailed_placement -max_displacement {60 60}

# Setup again after the hold buffers
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
puts "buffers joining fences: [join_fences]"
detailed_placement -max_displacement {60 60}

# Branches again, now that every clock cell stands where it stays. The
# legalizations since the first branch step moved the builder's buffers
# and the skid buffer's clock gate off the SRAM block and its channel,
# 23.5 um in the gate's case, and left skid registers beside the gate 35 ps
# late here and 54.5 ps late at sign-off in the second release 1.1 run.
read_sdc $sdc_func
puts "port registers on branches of their own, after repair: [gate_branches 15 40]"
read_sdc $sdc_func
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
write_db $out/$design.odb

# Reports
estimate_parasitics -placement
tree_figures $out/tree_final.txt slow
timing_summary $out/timing.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/paths_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold.txt
