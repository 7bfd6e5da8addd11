# Clock sinks, latency and leaf buffers after the tree

proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set iterm [$inst findITerm CLK]
      dict lappend sinks [$iterm getNet] $iterm
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
          dict lappend sinks [$iterm getNet] $iterm
        }
      }
    }
  }
  return $sinks
}

proc iterm_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

# Latency spread of the register and macro clock pins at the slow corner
proc latency_spread {} {
  estimate_parasitics -placement
  set all {}
  dict for {net iterms} [clock_sinks] {
    foreach iterm $iterms {
      lappend all [iterm_arrival $iterm]
    }
  }
  set all [lsort -real $all]
  set n [llength $all]
  format "min %.1f  p5 %.1f  median %.1f  p95 %.1f  max %.1f ps over %d pins" \
    [lindex $all 0] [lindex $all [expr {$n / 20}]] [lindex $all [expr {$n / 2}]] \
    [lindex $all [expr {$n * 19 / 20}]] [lindex $all end] $n
}

# Registers of one clock net onto new leaf buffers, one for each square of
# the given size
proc square_leaves {net registers size master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set step [expr {round($size * [$block getDbUnitsPerMicron])}]
  set squares {}
  foreach iterm $registers {
    lassign [pin_center $iterm] x y
    dict lappend squares "[expr {$x / $step}] [expr {$y / $step}]" [list $iterm $x $y]
  }
  set buffers 0
  dict for {square items} $squares {
    lassign [centroid $items] x y
    set name clkleaf_[incr ::leaf_count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr buffers
  }
  return $buffers
}
set leaf_count 0

proc clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Registers that the builder hung on a branch net, beside the next level's
# buffers, see a long wire and break the clock slew limit. They get leaf
# buffers of their own, one level lower, where their neighbours' registers
# are. A leaf whose registers span the given width or more (half the
# perimeter of their box, in um) is cut into parts with a copy of its buffer
# each, at the same level. In the third release run the builder's leaves
# under 30 um reached at most 39.3 ps of clock slew at TT once routed, and
# two of the 110 from 30 to 40 um reached 45.0 and 64.8 ps; a leaf buffer
# one level lower, as these wide leaves had before, put the stream input's
# skid registers up to 52 ps after the mean.
proc branch_leaves {size wide master_name} {
  set block [ord::get_db_block]
  set step [expr {double($size * [$block getDbUnitsPerMicron])}]
  set buffers 0
  foreach net [$block getNets] {
    set registers [clock_registers $net]
    if {![llength $registers]} {
      continue
    }
    set branches 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && ([string match BUF* $cell] || [string match ICG* $cell])} {
        incr branches
      }
    }
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $step}]
    if {$branches} {
      incr buffers [square_leaves $net $registers $size $master_name]
    } elseif {$span * $size >= $wide} {
      set clones [clone_leaf $net $registers $wide]
      if {$clones < 0} {
        incr buffers [square_leaves $net $registers $size $master_name]
      } else {
        incr ::leaf_clones $clones
      }
    }
  }
  return $buffers
}

# A wide leaf is cut along its longer side into parts of equal count, one
# for every started span of the given width, and each part gets a copy of
# the leaf buffer at its centre, driven from the same net, so that the
# registers keep their level in the tree. Returns the number of copies, or
# -1 when the leaf's driver is not a buffer.
proc clone_leaf {net registers wide} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return -1
  }
  set points {}
  foreach iterm $registers {
    lappend points [list $iterm {*}[pin_center $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {int(ceil(double($dx + $dy) / ($wide * $units)))}]
  set parts [expr {min($parts, [llength $points])}]
  if {$parts < 2} {
    return 0
  }
  set points [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set n [llength $points]
  for {set part 0} {$part < $parts} {incr part} {
    set items [lrange $points [expr {$part * $n / $parts}] [expr {($part + 1) * $n / $parts - 1}]]
    lassign [centroid $items] x y
    set x [expr {int($x - [$master getWidth] / 2)}]
    set y [expr {int($y - [$master getHeight] / 2)}]
    if {$part == 0} {
      $driver setLocation $x $y
      continue
    }
    set name clkclone_[incr ::leaf_count]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return [expr {$parts - 1}]
}
set leaf_clones 0

# Leaves whose registers see more than the given clock slew at the slow
# corner are split into smaller squares
proc crowded_leaves {slew size master_name} {
  estimate_parasitics -placement
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[get_property [get_pins [$inst getName]/CLK] slew_max] > $slew} {
        dict set nets [[$inst findITerm CLK] getNet] 1
      }
    }
  }
  set buffers 0
  foreach net [dict keys $nets] {
    incr buffers [square_leaves $net [clock_registers $net] $size $master_name]
  }
  return $buffers
}

# Port registers more than the limit from the mean arrival at the slow
# corner get a leaf buffer of their own, placed at their centre:
# - late ones on the input net of their leaf buffer's driver, one buffer
#   level higher and behind the same clock gate, since that driver must be
#   a buffer;
# - early ones below their leaf, one buffer level lower.
# A long gated branch, such as the stream input's skid buffer along the
# west edge, otherwise puts its port registers 70 ps late after routing,
# where signoff allows 47 ps. Hanging the registers themselves on the
# higher net put 77 ring output registers on a branch net driven 80 um away
# (157.5 ps clock slew at TT), so every new leaf is undone when a pin of its
# own net, or of the net that it joins, sees more than the slew limit and
# more than the worst of those nets before.
proc port_leaves {limit slew} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set ports [port_registers]
  set all {}
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend all $arrival
    if {[dict exists $ports [string map {\\ {}} [$inst getName]]]} {
      lappend candidates [list $inst $arrival]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set late {}
  set early {}
  foreach candidate $candidates {
    lassign $candidate inst arrival
    set iterm [$inst findITerm CLK]
    if {$arrival - $mean > $limit} {
      dict lappend late [$iterm getNet] $iterm
    } elseif {$mean - $arrival > $limit} {
      dict lappend early [$iterm getNet] $iterm
    }
  }
  # Worst clock slew on every net, before the new leaves
  set before {}
  foreach net [concat [dict keys $late] [dict keys $early]] {
    dict set before $net [sink_slew $net]
    set upper [net_driver_input $net]
    if {$upper ne "NULL"} {
      dict set before $upper [sink_slew $upper]
      set upper [net_driver_input $upper]
      if {$upper ne "NULL"} {
        dict set before $upper [sink_slew $upper]
      }
    }
  }
  set created {}
  set skipped 0
  dict for {net iterms} $late {
    set upper [net_driver_input $net]
    if {$upper eq "NULL"} {
      incr skipped [llength $iterms]
      continue
    }
    set upper [net_driver_input $upper]
    if {$upper eq "NULL"} {
      incr skipped [llength $iterms]
      continue
    }
    lappend created [port_leaf $upper $net $iterms BUFx8_ASAP7_75t_L] late
  }
  dict for {net iterms} $early {
    lappend created [port_leaf $net $net $iterms BUFx4_ASAP7_75t_L] early
  }
  estimate_parasitics -placement
  set count {late 0 early 0 undone 0}
  set undone {}
  foreach {leaf kind} $created {
    lassign $leaf buffer output input old iterms
    set worst [expr {max([sink_slew $output], [sink_slew $input])}]
    set was [expr {max([dict get $before $old], [dict get $before $input])}]
    if {$worst > $slew && $worst > $was} {
      lappend undone $leaf
      dict incr count undone [llength $iterms]
    } else {
      dict incr count $kind [llength $iterms]
    }
  }
  foreach leaf $undone {
    lassign $leaf buffer output input old iterms
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $old
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  # Leaf buffers left with no load go, and so does a branch buffer that
  # loses its last load with them
  set gone {}
  foreach {leaf kind} $created {
    set net [lindex $leaf 3]
    while {![dict exists $gone $net] && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      dict set gone $net 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $above
    }
  }
  dict set count skipped $skipped
  return $count
}

# Worst slew at the slow corner over the input pins of a net
proc sink_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Input net of the buffer that drives a net, or NULL when the driver is not
# a buffer
proc net_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
      return NULL
    }
  }
  return NULL
}

# A new leaf buffer on the input net for the given registers, at their
# centre; returns {buffer output input old registers}
proc port_leaf {input old iterms master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[pin_center $iterm]]
  }
  lassign [centroid $points] x y
  set name clkport_[incr ::leaf_count]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  list $buffer $output $input $old $iterms
}

# Registers behind one clock gate, through its buffers
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell]} {
        lappend registers $inst
      } elseif {[string match BUF* $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# Clock gates whose registers arrive late on the mean, at the slow corner,
# take their clock one buffer level higher, from the input net of the
# buffer that drives them, so that the whole gated branch comes earlier. A
# move is undone when the branch ends further from the mean than before, or
# when a pin of the net that it joins sees more than the given clock slew
# and more than before. Returns the moves kept and undone.
proc late_gates {limit slew} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set all {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend all [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set moves {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set registers [gate_registers $gate]
    if {![llength $registers]} {
      continue
    }
    set offset [expr {[gate_mean $registers] - $mean}]
    if {$offset <= $limit} {
      continue
    }
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set upper [net_driver_input $net]
    if {$upper eq "NULL"} {
      continue
    }
    lappend moves [list $gate $registers $offset $net $upper [sink_slew $upper]]
  }
  foreach move $moves {
    lassign $move gate registers offset net upper
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $upper
  }
  estimate_parasitics -placement
  set kept 0
  set undone 0
  foreach move $moves {
    lassign $move gate registers offset net upper before
    set after [expr {[gate_mean $registers] - $mean}]
    set worst [sink_slew $upper]
    if {abs($after) > abs($offset) || ($worst > $slew && $worst > $before)} {
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect $net
      incr undone
    } else {
      incr kept
    }
  }
  # A buffer left with no load goes, and so does a buffer above it that
  # loses its last load with it
  set gone {}
  foreach move $moves {
    set net [lindex $move 3]
    while {![dict exists $gone $net] && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      dict set gone $net 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $above
    }
  }
  list kept $kept undone $undone
}

proc gate_mean {registers} {
  set sum 0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  expr {$sum / [llength $registers]}
}

# Port registers still more than the limit after the mean, at the slow
# corner, once their leaves have moved up, get a branch of their own from
# the first buffer below their clock gate, one for each gate and 20 um
# square: a BUFx12 halfway between that buffer and their centre, and a BUFx8
# leaf at their centre. This serves a
# group that the builder hung below a branch that runs out and back, as
# when the registers of one gate stand at both ends of the SRAM block. The
# branch starts below the first buffer because the gate itself is an ICGx1,
# and a second load on it made every register behind it later. A branch is
# undone when it leaves the port registers behind its gate further from the
# mean than before, when a pin on its own two nets sees more than the given
# clock slew, or when the first buffer's net passes both that slew and its
# own slew before by 2 ps. That net can be over the slew already: after the
# stage's last legalization, the skid gate's read 69.8 ps, and a test on its
# slew alone undid every branch there. The groups go in order of their latest register, so that the group judged
# is the furthest of its gate. In the order of the dictionary, a group's
# branch was undone whenever another group of the same gate stood further
# out.
proc gate_branches {limit slew} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set ports [port_registers]
  set all {}
  set late {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend all $arrival
    if {[dict exists $ports [string map {\\ {}} [$inst getName]]]} {
      dict set late $inst $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  # Late port registers by clock gate and 20 um square, each with the net
  # just below its gate's first buffer
  set step [expr {round(20 * [$block getDbUnitsPerMicron])}]
  set tops {}
  set groups {}
  dict for {inst arrival} $late {
    if {$arrival - $mean <= $limit} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {![dict exists $tops $net]} {
      set chain [list $net]
      while {[set upper [net_driver_input [lindex $chain end]]] ne "NULL"} {
        lappend chain $upper
      }
      set gate ""
      foreach driver [[lindex $chain end] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
      dict set tops $net [expr {$gate eq "" || [llength $chain] < 3 ? {} : [list $gate [lindex $chain end-1]]}]
    }
    if {![llength [dict get $tops $net]]} {
      continue
    }
    lassign [pin_center $iterm] x y
    dict lappend groups [concat [dict get $tops $net] [expr {$x / $step}] [expr {$y / $step}]] [list $iterm $net]
  }
  set order {}
  dict for {key members} $groups {
    set latest 0
    foreach member $members {
      set latest [expr {max($latest, [dict get $late [[lindex $member 0] getInst]])}]
    }
    lappend order [list $key $latest]
  }
  set sorted {}
  foreach item [lsort -real -decreasing -index 1 $order] {
    set key [lindex $item 0]
    dict set sorted $key [dict get $groups $key]
  }
  set groups $sorted
  set master_mid [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set master_leaf [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set kept 0
  set undone 0
  dict for {key members} $groups {
    lassign $key gate top
    set iterms {}
    set olds {}
    foreach member $members {
      lappend iterms [lindex $member 0]
      dict set olds [lindex $member 1] 1
    }
    set driver ""
    foreach iterm [$top getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set gate_ports {}
    foreach inst [gate_registers $gate] {
      if {[dict exists $late $inst]} {
        lappend gate_ports [$inst findITerm CLK]
      }
    }
    set before [furthest_from $gate_ports $mean]
    set top_before [sink_slew $top]
    set points {}
    foreach iterm $iterms {
      lappend points [list $iterm {*}[pin_center $iterm]]
    }
    lassign [centroid $points] x y
    lassign [pin_center $driver] top_x top_y
    set name clkgate_branch_[incr ::leaf_count]
    set mid [odb::dbInst_create $block $master_mid ${name}_mid]
    set mid_net [odb::dbNet_create $block ${name}_mid_net]
    $mid_net setSigType CLOCK
    [$mid findITerm A] connect $top
    [$mid findITerm Y] connect $mid_net
    $mid setLocation [expr {int(($x + $top_x) / 2)}] [expr {int(($y + $top_y) / 2)}]
    $mid setPlacementStatus PLACED
    set leaf [odb::dbInst_create $block $master_leaf $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $mid_net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {int($x - [$master_leaf getWidth] / 2)}] [expr {int($y - [$master_leaf getHeight] / 2)}]
    $leaf setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    estimate_parasitics -placement
    set after [furthest_from $gate_ports $mean]
    set worst [expr {max([sink_slew $mid_net], [sink_slew $leaf_net])}]
    set top_after [sink_slew $top]
    if {$after >= $before || $worst > $slew || $top_after > max($slew, $top_before + 2.0)} {
      foreach member $members {
        lassign $member iterm net
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      odb::dbInst_destroy $mid
      odb::dbNet_destroy $mid_net
      incr undone [llength $iterms]
      continue
    }
    incr kept [llength $iterms]
    # A leaf buffer left with no load goes, and so does a branch buffer
    # that loses its last load with it
    foreach net [dict keys $olds] {
      while {[llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
      }
    }
  }
  list kept $kept undone $undone
}

# Largest distance of the given clock pins' arrival from a mean
proc furthest_from {iterms mean} {
  set furthest 0
  foreach iterm $iterms {
    set furthest [expr {max($furthest, abs([iterm_arrival $iterm] - $mean))}]
  }
  return $furthest
}
