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
# buffers, or on a leaf that spans more than two squares, see a long wire
# and break the clock slew limit. They get leaf buffers of their own.
proc branch_leaves {size master_name} {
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
    if {$branches || $span >= 2} {
      incr buffers [square_leaves $net $registers $size $master_name]
    }
  }
  return $buffers
}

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

# Port registers that arrive more than the limit after the mean at the slow
# corner move up their branch, onto the input net of their leaf buffer, and
# so stay behind the same clock gate. A long gated branch, such as the
# stream input's skid buffer along the west edge, otherwise puts its port
# registers 70 ps late after routing, where signoff allows 47 ps.
proc early_port_leaves {limit} {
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
  set moved 0
  foreach candidate $candidates {
    lassign $candidate inst arrival
    if {$arrival - $mean <= $limit} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set buffer NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$buffer findITerm A] getNet]
    incr moved
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  return $moved
}
