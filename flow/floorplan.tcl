# Floorplan: outline, macros, fences, pins and taps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set out [stage floorplan]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build/synth/$design.v
link_design $design
bar_cells
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Outline, fixed at RTL freeze
# The frozen netlist has 13,706 um2 of cells and macros, so 52% asks for
# 26,358 um2 of core. On whole sites and rows that is 2,369 sites by 762 rows
# (127.926 x 205.740 um, 52.1%). The core starts 1.08 um in from the lower
# left corner, on the track grid, and the die is 1.6 times taller than wide.
set margin 1.08
set core_width [expr {2369 * 0.054}]
set core_height [expr {762 * 0.27}]
set die_width 130.090
set die_height 208.144
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Plane buffer SRAMs: two columns of four at mid-height on the west edge.
# The west column is mirrored so that every pin faces the channel.
set ram_width 16.72
set ram_height 21.6
set channel 12.0
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    regexp {g_buffer\\?\[([0-9]+)\\?\]\.u_sram_(even|odd)} [$inst getName] -> buffer half
    lappend rams [list $buffer $half [$inst getName]]
  }
}
# Two rows between SRAMs in a column: the lowest read-data pin sits so near
# the bottom edge that its via broke M4 spacing to the macro below.
set ram_gap [expr {2 * $row_height}]
set ram_pitch [expr {$ram_height + $ram_gap}]
set ram_bottom [snap [expr {($core_bottom + $core_top - 4 * $ram_pitch + $ram_gap) / 2}] $row_height]
set ram_top [expr {$ram_bottom + 4 * $ram_pitch - $ram_gap}]
# Every SRAM pin centre lies on an M5 track (x = 0.012 + 0.048 n), where the
# router reaches it by a via without an M4 jog. The centres are 12 nm in
# from the macro's edge, so the mirrored west column moves 32 nm off the
# core's edge. The east column lands on the grid as it is.
set m5_pitch 0.048
set west_x [expr {round(1000 * ($core_left + fmod($m5_pitch - fmod($core_left + $ram_width - 0.024, $m5_pitch), $m5_pitch))) / 1000.0}]
set east_x [snap [expr {$west_x + $ram_width + $channel}] $site_width]
set ram_right [expr {$east_x + $ram_width}]
foreach ram $rams {
  lassign $ram buffer half name
  set y [expr {$ram_top - $buffer * $ram_pitch - $ram_height}]
  if {$half eq "even"} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# East pins from north to south: scan_out, the update stream, then the
# coarse residual stream. Each stream's pins face the logic that drives
# them, and the pins stand evenly spaced along the whole edge.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set east_pins [concat [bus scan_out 16] \
  m_upd_tvalid m_upd_tready m_upd_tlast m_upd_tuser [bus m_upd_tdata 96] \
  m_res_tvalid m_res_tready m_res_tlast [bus m_res_tdata 64]]
set pin_step [expr {$die_height / ([llength $east_pins] + 1)}]
proc east_pin_y {name} {
  return [expr {$::die_height - ([lsearch -exact $::east_pins $name] + 1) * $::pin_step}]
}

# Partial-sum register files on the east edge, centred on the coarse
# residual pins, so that the restriction accumulator and the coarse output
# stand together in the south-east and leave the east edge north of them to
# the update stream
set file_width 8.36
set file_height 28.0
set file_pitch [expr {ceil($file_height / $row_height) * $row_height}]
set files_x [expr {round(1000 * floor(($core_right - $file_width) / $m5_pitch) * $m5_pitch) / 1000.0}]
set res_middle [expr {([east_pin_y m_res_tvalid] + [east_pin_y {m_res_tdata[63]}]) / 2}]
set files_bottom [snap [expr {$res_middle - ($file_pitch + $file_height) / 2}] $row_height]
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend files [$inst getName]
  }
}
set y [expr {$files_bottom + $file_pitch}]
foreach name [lsort -dictionary $files] {
  place_macro -macro_name $name -location [list $files_x $y] -orientation R0
  set y [expr {$y - $file_pitch}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Fences, sized for the scan flops that replace the plain ones
proc matching {pattern} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Instances whose names, without the netlist's escapes, match a regular
# expression
proc named {expression} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[regexp $expression [string map {\\ {}} [$inst getName]]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

proc fence {name insts x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.3f %.3f %.3f %.3f" $name [llength $insts] $x1 $y1 $x2 $y2]
}

# Window banks in a column east of the SRAMs, plane z-1 north, z middle and
# z+1 south, each as high as its cells need. The column is half again as
# high as the SRAM block, and a gap of 4 um beside the SRAMs takes the
# buffers of nets that cross them.
set fence_density 0.6
set column_height [expr {6 * $ram_height}]
set column_top [snap [expr {($ram_top + $ram_bottom + $column_height) / 2}] $row_height]
set bank_left [snap [expr {$ram_right + 6.0}] $site_width]
set areas {}
for {set bank 0} {$bank < 3} {incr bank} {
  lappend areas [cell_area [matching u_window_rf.u_bank_$bank.*]]
}
set bank_width [expr {[tcl::mathop::+ {*}$areas] / $fence_density / $column_height}]
set bank_right [snap [expr {$bank_left + $bank_width}] $site_width]
set top $column_top
for {set bank 0} {$bank < 3} {incr bank} {
  set bottom [snap [expr {$top - [lindex $areas $bank] / $fence_density / $bank_width}] $row_height]
  fence bank_$bank [matching u_window_rf.u_bank_$bank.*] $bank_left $bottom $bank_right $top
  set top $bottom
}

# Ring stages in strips along the north and south edges over the SRAM
# columns. Stage 1 takes the inverters on its outputs, which drive the wires
# over the SRAM block, and stage 2 the rest of the ring, since its flops may
# take the name of the output port.
set stage1 [matching u_ring.stage1_q*]
foreach flop $stage1 {
  foreach load [[[$flop findITerm QN] getNet] getITerms] {
    if {[$load isInputSignal] && [string match u_ring.* [[$load getInst] getName]] && [[$load getInst] getGroup] eq "NULL"} {
      lappend stage1 [$load getInst]
    }
  }
}
set stage2 {}
foreach inst [matching u_ring.*] {
  if {$inst ni $stage1} {
    lappend stage2 $inst
  }
}
set ring_area [expr {max([cell_area $stage1], [cell_area $stage2])}]
set strip_height [snap [expr {$ring_area / $fence_density / ($ram_right - $west_x) + $row_height}] $row_height]
fence ring_stage1 $stage1 $west_x [expr {$core_top - $strip_height}] $ram_right $core_top
fence ring_stage2 $stage2 $west_x $core_bottom $ram_right [expr {$core_bottom + $strip_height}]

# Operator products
# Left free, the placer spread one of the six multipliers around the SRAM
# block, over 160 um. Each gets a fence of its own at the ends of the bank
# column, two north and two south of it, and two south of the SRAM block
# beside the ring strip, 28 um high and as wide as 55% density needs.
set product_height 28.0
set product_density 0.55
set places [list \
  0 [expr {$core_top - 1 - $product_height}] $bank_left east \
  4 [expr {$core_top - 1 - $product_height}] $bank_left east \
  1 [expr {$core_bottom + 1}] $bank_left east \
  5 [expr {$core_bottom + 1}] $bank_left east \
  2 [expr {$core_bottom + $strip_height + 1}] [expr {$bank_left - 1}] west \
  3 [expr {$core_bottom + $strip_height + 1}] [expr {$bank_left - 1}] west]
set edges {}
foreach {product bottom start direction} $places {
  set insts {}
  foreach inst [matching u_lane.g_operator_product*] {
    if {[regexp {^u_lane\.g_operator_product\\?\[([0-9]+)\\?\]} [$inst getName] -> index] && $index == $product} {
      lappend insts $inst
    }
  }
  set width [expr {[cell_area $insts] / $product_density / $product_height}]
  set key "$bottom $direction"
  set x [expr {[dict exists $edges $key] ? [dict get $edges $key] : $start}]
  if {$direction eq "east"} {
    set x1 [snap $x $site_width]
    set x2 [snap [expr {$x + $width}] $site_width]
    dict set edges $key $x2
  } else {
    set x2 [snap $x $site_width]
    set x1 [snap [expr {$x - $width}] $site_width]
    dict set edges $key $x1
  }
  set y1 [snap $bottom $row_height]
  fence product_$product $insts $x1 $y1 $x2 [snap [expr {$y1 + $product_height}] $row_height]
}

# Repeater strips just north and south of the SRAM block, for the ring wires
# that cross it. The placement stage puts one buffer a wire in each. Six rows
# hold 288 BUFx6f at 60%.
set repeater_height [expr {6 * $row_height}]
set halo 2.0
set north_bottom [snap [expr {$ram_top + $halo}] $row_height]
set south_top [snap [expr {$ram_bottom - $halo}] $row_height]
fence ring_north {} $west_x $north_bottom $ram_right [expr {$north_bottom + $repeater_height}]
fence ring_south {} $west_x [expr {$south_top - $repeater_height}] $ram_right $south_top

# The channel between the SRAM columns is a fence of the SRAM input drivers,
# the cells that drive SRAM input pins and the flops behind those that are
# inverters or buffers. Repair and hold buffers on these nets join it later.
# A placement blockage would serve as well, but the global placer counts
# each blockage against the room of every fence.
set drivers {}
foreach ram [matching *] {
  if {[[$ram getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  foreach iterm [$ram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      dict set drivers $driver 1
      if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach behind [[$input getNet] getITerms] {
            if {[$behind isOutputSignal]} {
              dict set drivers [$behind getInst] 1
            }
          }
        }
      }
    }
  }
}
fence channel [dict keys $drivers] [expr {$west_x + $ram_width}] $ram_bottom $east_x $ram_top

# Update store along its pins
# Each group of eight bits of the update FIFO's entries, with the output
# register of those bits, is held in a region between its own pins' y and
# the east edge, so that the store is laid out by bit in pin order. The
# regions are inclusive: port buffers and the read selects may share them.
proc region {name insts x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells in %.3f %.3f %.3f %.3f" $name [llength $insts] $x1 $y1 $x2 $y2]
}
set store_density 0.5
for {set first 0} {$first < 96} {incr first 8} {
  set insts {}
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend insts {*}[named "^u_stream_out\\.(g_update_entry\\\[\\d+\\\]\\.stored|m_upd_tdata)\\\[$bit\\\]_reg\$"]
  }
  set y2 [snap [expr {[east_pin_y "m_upd_tdata\[$first\]"] + $pin_step / 2}] $row_height]
  set y1 [snap [expr {[east_pin_y "m_upd_tdata\[[expr {$first + 7}]\]"] - $pin_step / 2}] $row_height]
  set width [expr {[cell_area $insts] / $store_density / ($y2 - $y1)}]
  region update_store_$first $insts [snap [expr {$core_right - $width}] $site_width] $y1 $core_right $y2
}

# Pins
# On the west and east edges a pin that faces a macro goes on M6 above its
# obstructions, the others on M4.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc faces_macro {y edge} {
  foreach box $::macros {
    set near [expr {$edge eq "west" ? [$box xMin] < [dbu [expr {$::core_left + 1}]] : [$box xMax] > [dbu [expr {$::core_right - 1}]]}]
    if {$near && [dbu $y] > [$box yMin] - [dbu 1] && [dbu $y] < [$box yMax] + [dbu 1]} {
      return 1
    }
  }
  return 0
}

# Pins evenly spaced along an edge between two heights, from the top down
proc side_pins {edge names top bottom} {
  set x [expr {$edge eq "west" ? 0 : $::die_width}]
  set step [expr {($top - $bottom) / ([llength $names] + 1)}]
  set y $top
  foreach name $names {
    set y [expr {$y - $step}]
    if {[faces_macro $y $edge]} {
      place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.08 0.032} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.1 0.024} -force_to_die_boundary
    }
  }
}

side_pins west [concat scan_en [bus scan_in 16] \
  s_dir_tvalid s_dir_tlast s_dir_tready [bus s_dir_tdata 72] \
  rst_n clk \
  s_plane_tvalid s_plane_tlast s_plane_tready [bus s_plane_tdata 128]] $die_height 0
side_pins east $east_pins $die_height 0

# Ring pins on M5 over the SRAM block, bit 0 westmost, each output straight
# below its input
set ring_pitch 0.144
set ring_left [expr {($core_left + $ram_right - 287 * $ring_pitch) / 2}]
for {set bit 0} {$bit < 288} {incr bit} {
  set x [expr {$ring_left + $bit * $ring_pitch}]
  place_pin -pin_name "ring_in\[$bit\]" -layer M5 -location [list $x $die_height] -pin_size {0.024 0.1} -force_to_die_boundary
  place_pin -pin_name "ring_out\[$bit\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.1} -force_to_die_boundary
}

# Taps, with rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Utilization: standard cells and macros over the core
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set file [open $out/floorplan.txt w]
puts $file [format "die %.3f x %.3f um" $die_width $die_height]
puts $file [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $file [format "cells %.1f um2, macros %.1f um2" $cells $macros]
puts $file [format "utilization %.1f%%" [expr {100 * ($cells + $macros) / $core_area}]]
puts $file [format "sram block x %.3f to %.3f, y %.3f to %.3f, channel %.3f um" $west_x $ram_right $ram_bottom $ram_top [expr {$east_x - $west_x - $ram_width}]]
puts $file [format "register files x %.3f, y %.3f to %.3f" $files_x $files_bottom [expr {$files_bottom + $file_pitch + $file_height}]]
puts $file [format "bank column x %.3f to %.3f, y %.3f down to %.3f" $bank_left $bank_right $column_top $top]
puts $file [format "ring strips %.3f um high" $strip_height]
close $file

write_db $out/$design.odb
