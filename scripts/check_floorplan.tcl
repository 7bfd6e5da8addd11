# Holds a database from the floorplan onwards to the floorplan and scan targets

set env(BUILD_DIR) [file dirname [file normalize $env(CHECK_ODB)]]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
read_db $env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failed
  }
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set macros {}
set cells 0
set macro_area 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  }
}

# Utilization: standard cells and macros over the core. The floorplan is
# sized for 52% of the synthesized netlist, and scan flops, repair and
# buffers may add up to 12 points.
set core [$block getCoreArea]
set utilization [expr {100 * ($cells + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
set ceiling [expr {[llength $scan_flops] ? 64.0 : 53.0}]
verdict utilization [expr {$utilization >= 51.0 && $utilization <= $ceiling}] \
  [format "%.1f%% (51 to %.0f)" $utilization $ceiling]

# Macro orientations: the west SRAM column mirrored, the east one and the
# register files as drawn
set rams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend rams $inst
  }
}
set middle 0
foreach inst $rams {
  set middle [expr {$middle + [[$inst getBBox] xMin] / double([llength $rams])}]
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set want R0
  } else {
    set want [expr {[[$inst getBBox] xMin] < $middle ? "MY" : "R0"}]
  }
  verdict orientation [expr {$orient eq $want}] "[$inst getName] $orient, wants $want"
}

# Keep-outs: the fence over the channel, rows clear of the macros, and the
# fences with their cells
set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams] 0]
set east [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] xMin] - [[$a getBBox] xMin]}}}} $rams] 0]
set channel [$block findRegion channel]
set channel_ok 0
if {$channel ne "NULL"} {
  set box [lindex [$channel getBoundaries] 0]
  set channel_ok [expr {[$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin]}]
}
verdict channel $channel_ok "fence between the SRAM columns"

set crossed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      incr crossed
    }
  }
}
verdict halo [expr {$crossed == 0}] "$crossed rows under macros"

foreach name {channel bank_0 bank_1 bank_2 ring_stage1 ring_stage2} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    verdict fence 0 "$name missing"
    continue
  }
  set count 0
  foreach group [$region getGroups] {
    incr count [llength [$group getInsts]]
  }
  verdict fence [expr {[$region getRegionType] eq "EXCLUSIVE" && $count > 0}] "$name [$region getRegionType], $count cells"
}
set banks {}
foreach name {bank_0 bank_1 bank_2} {
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    lappend banks [[lindex [$region getBoundaries] 0] yMin]
  }
}
verdict bank_order [expr {$banks eq [lsort -integer -decreasing $banks]}] "bank 0 north, 1 middle, 2 south"

# Inclusive regions of the update store, with their registers
set regions {}
for {set first 0} {$first < 96} {incr first 8} {
  lappend regions update_store_$first
}
foreach name $regions {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    verdict region 0 "$name missing"
    continue
  }
  set count 0
  foreach group [$region getGroups] {
    incr count [llength [$group getInsts]]
  }
  verdict region [expr {[$region getRegionType] eq "INCLUSIVE" && $count > 0}] "$name [$region getRegionType], $count cells"
}

# Register files within the height of the coarse residual pins
set res_low {}
set res_high {}
foreach bterm [$block getBTerms] {
  if {[string match m_res_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend res_low [$box yMin]
    lappend res_high [$box yMax]
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set ok [expr {[llength $res_low] && [$box yMin] >= [tcl::mathfunc::min {*}$res_low] && [$box yMax] <= [tcl::mathfunc::max {*}$res_high]}]
  verdict register_files $ok [format "%s y %.2f to %.2f um, m_res pins y %.2f to %.2f um" [$inst getName] \
    [microns [$box yMin]] [microns [$box yMax]] [microns [tcl::mathfunc::min {*}$res_low]] [microns [tcl::mathfunc::max {*}$res_high]]]
}

# Pins on their edges, ring bits in order, no pin above the top signal layer
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  switch -glob $name {
    m_upd_* - m_res_* - scan_out* {set want east}
    ring_in* {set want north}
    ring_out* {set want south}
    default {set want west}
  }
  if {$side ne $want} {
    verdict pins 0 "$name on $side, wants $want"
  }
  if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]} {
    verdict pins 0 "$name on $layer above $max_signal_layer"
  }
  if {[regexp {^ring_(in|out)\\?\[([0-9]+)\\?\]$} $name -> direction bit]} {
    dict set ring $direction $bit $x
  }
  dict incr sides $side
}
verdict pins 1 "per edge: $sides"
set order_ok 1
for {set bit 0} {$bit < 288} {incr bit} {
  set x [dict get $ring in $bit]
  if {$x != [dict get $ring out $bit] || ($bit > 0 && $x <= [dict get $ring in [expr {$bit - 1}]])} {
    set order_ok 0
  }
}
verdict ring_order $order_ok "ring_in bit 0 westmost, ring_out\[i\] below ring_in\[i\]"

# Routing layers
regexp {^M[0-9]+-(M[0-9]+)$} $signal_layers -> top_signal
verdict layers [expr {$max_signal_layer eq "M7" && $top_signal eq "M7"}] "signals up to $top_signal"

# Scan chains, traced from each scan_in through SI and QN, and through the
# buffers and inverters that repair put on the way
proc next_stage {net output depth} {
  if {[$output getNet] eq $net} {
    return end
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [next_stage [[$inst findITerm Y] getNet] $output [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "INFO scan: no chains stitched yet ([llength $scan_flops] scan flops)"
} else {
  set chained 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL"} {
      set input [$block findBTerm "scan_in\\\[$chain\\\]"]
      set output [$block findBTerm "scan_out\\\[$chain\\\]"]
    }
    set net [$input getNet]
    set length 0
    set stage [next_stage $net $output 0]
    while {$stage ni {end NULL} && $length <= [llength $scan_flops]} {
      incr length
      set stage [next_stage [[$stage findITerm QN] getNet] $output 0]
    }
    verdict scan_chain [expr {$stage eq "end"}] "chain $chain, $length flops"
    incr chained $length
  }
  verdict scan_flops [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops in chains"
}

if {$failed} {
  error "$failed floorplan checks failed"
}
