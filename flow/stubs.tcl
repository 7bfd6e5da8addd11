# Stubs on unloaded macro pins
# The router leaves a pin that has no load alone, and the register file's
# bare 24 nm pin square then breaks the M4 minimum horizontal width of
# 44 nm. Each such pin gets a stub of 24 nm on its own track, outward from
# the macro edge, which makes the shape 48 nm long. The stub's place is an
# M4 obstruction from the route stage on, so that the routers keep their
# wires clear of it, and the finish stage puts the stub in its place. Drawn
# only after routing, the stubs of the second release 1.1 run stood within
# the end-of-line and corner spacing of 10 passing wires.

# Unloaded macro pins, each as {iterm y x end}: the pin's centre and the
# stub's outer end, in database units
proc unloaded_macro_pins {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      if {$layer ne $m4} {
        error "unloaded pin [$inst getName]/[[$iterm getMTerm] getName] is not on M4"
      }
      set pin_box [$iterm getBBox]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box xMin] == [$macro_box xMin]} {
        set end [expr {$x - 24}]
      } elseif {[$pin_box xMax] == [$macro_box xMax]} {
        set end [expr {$x + 24}]
      } else {
        error "unloaded pin [$inst getName]/[[$iterm getMTerm] getName] is not on a side edge"
      }
      lappend pins [list $iterm $y $x $end]
    }
  }
  return $pins
}

# The part of a stub outside the macro: a wire of 24 nm from the pin's
# centre to the end, with half its width beyond each end
proc stub_outside {x y end} {
  if {$end < $x} {
    list [expr {$end - 12}] [expr {$y - 12}] [expr {$x - 12}] [expr {$y + 12}]
  } else {
    list [expr {$x + 12}] [expr {$y - 12}] [expr {$end + 12}] [expr {$y + 12}]
  }
}

proc stub_obstructions {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set count 0
  foreach pin [unloaded_macro_pins] {
    lassign $pin iterm y x end
    odb::dbObstruction_create $block $m4 {*}[stub_outside $x $y $end]
    incr count
  }
  return $count
}

proc draw_stubs {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m4} {
      dict set obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
    }
  }
  set count 0
  foreach pin [unloaded_macro_pins] {
    lassign $pin iterm y x end
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      error "unloaded net [$net getName] already has a wire"
    }
    set place [stub_outside $x $y $end]
    if {![dict exists $obstructions $place]} {
      error "no obstruction at the stub of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    odb::dbObstruction_destroy [dict get $obstructions $place]
    dict unset obstructions $place
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m4 ROUTED
    $encoder addPoint $end $y
    $encoder addPoint $x $y
    $encoder end
    incr count
  }
  if {[dict size $obstructions]} {
    error "[dict size $obstructions] M4 obstructions left without a stub"
  }
  return $count
}
