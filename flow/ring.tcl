# Ring wires across the SRAM block

# A strong inverter drives each wire out of the stage-1 strip, and a
# repeater in the strip north of the SRAM block and another in the strip
# south of it carry it on, so that no stretch is longer than the block. The
# wires are then left to no repair.
proc ring_repeaters {} {
  set block [ord::get_db_block]
  set repeaters 0
  foreach inst [[lindex [[$block findRegion ring_stage1] getGroups] 0] getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
    set source [[$inst findITerm Y] getNet]
    set wires [list $source]
    set loads {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach {side master} {north BUFx6f_ASAP7_75t_L south BUFx4f_ASAP7_75t_L} {
      set region [$block findRegion ring_$side]
      set box [lindex [$region getBoundaries] 0]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ring_repeater_${side}_$repeaters]
      set net [odb::dbNet_create $block ring_wire_${side}_$repeaters]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      [lindex [$region getGroups] 0] addInst $buffer
      $buffer setLocation [lindex [$inst getLocation] 0] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      lappend wires $net
      set source $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    foreach net $wires {
      $net setDoNotTouch 1
    }
    incr repeaters
  }
  return $repeaters
}
