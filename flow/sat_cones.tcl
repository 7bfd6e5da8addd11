# ECO cones: the registers that release 1.2 adds or changes, and the
# fan-in cones that the ECO copies into release 1.1's database

source [file join [file dirname [info script]] settings.tcl]
set out [stage sat_patch]

foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SAT_NETLIST)
link_design $design
set block [ord::get_db_block]

proc plain {name} {
  string trim [string map {\\ {}} $name]
}

# Cells of the release, from its synthesized netlist. A gate is found again
# by its master and the release nets on its inputs.
set release_registers {}
set release_ports {}
set release_pins {}
set release_gates {}
set file [open $::env(RELEASE_NETLIST)]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\S+|fake\S+)\s+(\S+)\s+\($} $line -> master name]} {
    set cell [plain $name]
    set pins {}
  } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
    lappend pins $pin [plain $net]
  } elseif {$cell ne "" && [regexp {^\s+\);} $line]} {
    foreach {pin net} $pins {
      dict set release_pins $cell $pin $net
    }
    if {[string match DFFHQN* $master]} {
      dict set release_registers $cell 1
    } elseif {![regexp {^(ICG|BUF|fake)} $master] && [llength $pins] >= 2} {
      set output [lindex $pins end-1]
      set inputs [lsort -stride 2 -index 0 [lrange $pins 0 end-2]]
      dict set release_gates [list $master $inputs] [list $cell $output]
    }
    set cell ""
  }
}
close $file

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return logic
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# New registers
set added {}
set registers 0
foreach inst [$block getInsts] {
  if {[kind $inst] ne "register"} {
    continue
  }
  incr registers
  if {![dict exists $release_registers [plain [$inst getName]]]} {
    dict set added $inst 1
  }
}

# Registers of the release that a new register reaches through logic
set changed {}
set seen {}
set front {}
foreach inst [dict keys $added] {
  lappend front [[$inst findITerm QN] getNet]
}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind $inst] {
      register {
        if {![dict exists $added $inst]} {
          dict set changed $inst 1
        }
      }
      logic {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend front [$output getNet]
          }
        }
      }
      default {
        error "ECO cones: a new register reaches [[$inst getMaster] getName] [$inst getName]"
      }
    }
  }
}

# Nets of the patched netlist that carry the values of a release net
# (flow/sat_match.py). A cone ends there, on the release's net.
set functional {}
set file [open $::env(SAT_MATCH)]
while {[gets $file line] >= 0} {
  if {![string match #* $line]} {
    lassign $line net kind name pin
    dict set functional $net [list $kind $name $pin]
  }
}
close $file

# Fan-in cones of both kinds, down to registers, ports, ties, macros and
# nets that the release already has
set cells {}
set matched 0
set boundary {}
set seen {}
set front {}
foreach inst [concat [dict keys $added] [dict keys $changed]] {
  lappend front [[$inst findITerm D] getNet]
}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set name [$net getName]
  set source [driver $net]
  if {$source eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "ECO cones: net $name has no driver"
    }
    dict set boundary $name [list port [[lindex $ports 0] getName]]
    continue
  }
  set inst [$source getInst]
  switch [kind $inst] {
    register {
      dict set boundary $name [list register [$inst getName]]
    }
    macro {
      dict set boundary $name [list macro [$inst getName] [[$source getMTerm] getName]]
    }
    gate {
      error "ECO cones: gated clock $name in a data cone"
    }
    logic {
      if {[dict exists $functional [plain $name]]} {
        dict set boundary $name [dict get $functional [plain $name]]
        incr matched
        continue
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || [[$iterm getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        if {[$iterm isInputSignal]} {
          lappend front [$iterm getNet]
        }
      }
      lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
    }
  }
}

# Clock of each new register: its gate or the clock port
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set source [driver $net]
  if {$source eq "NULL"} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  set gate [$source getInst]
  if {[kind $gate] ne "gate"} {
    error "ECO cones: [$inst getName] is clocked by [[$gate getMaster] getName]"
  }
  return [list gate [$gate getName]]
}

# Gates of the cones that the release already has, by master and inputs,
# from the boundary up. Their outputs join the boundary and they are not
# copied.
proc release_source {source} {
  global release_pins
  lassign $source kind name pin
  switch $kind {
    port {
      return [plain $name]
    }
    register {
      if {[dict exists $release_pins [plain $name] QN]} {
        return [dict get $release_pins [plain $name] QN]
      }
    }
    macro {
      return [dict get $release_pins [plain $name] $pin]
    }
    cell {
      return [dict get $release_pins $name $pin]
    }
  }
  return ""
}
set release_nets {}
dict for {net source} $boundary {
  dict set release_nets $net [release_source $source]
}
set copied {}
set pending $cells
set progress 1
while {$progress && [llength $pending]} {
  set progress 0
  set left {}
  foreach cell $pending {
    lassign $cell name master pins
    set inputs {}
    set output ""
    set ready 1
    foreach {pin net} $pins {
      set inst [$block findInst $name]
      if {[[$inst findITerm $pin] isOutputSignal]} {
        set output [list $pin $net]
      } elseif {![dict exists $release_nets $net]} {
        set ready 0
      } else {
        lappend inputs $pin [dict get $release_nets $net]
      }
    }
    if {!$ready} {
      lappend left $cell
      continue
    }
    set progress 1
    set key [list $master [lsort -stride 2 -index 0 $inputs]]
    lassign $output pin net
    if {[lsearch -exact [dict values $inputs] ""] < 0 && [dict exists $release_gates $key]} {
      lassign [dict get $release_gates $key] release_cell release_pin
      dict set release_nets $net [dict get $release_pins $release_cell $release_pin]
      dict set boundary $net [list cell $release_cell $release_pin]
    } else {
      dict set release_nets $net ""
      lappend copied $cell
    }
  }
  set pending $left
}
if {[llength $pending]} {
  error "ECO cones: [llength $pending] cells on a loop"
}
set reused [expr {[llength $cells] - [llength $copied]}]
set cells $copied

# Only the boundary nets that the copied cells and the registers read
set used {}
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    dict set used $net 1
  }
}
foreach inst [concat [dict keys $added] [dict keys $changed]] {
  dict set used [[[$inst findITerm D] getNet] getName] 1
}
foreach inst [dict keys $added] {
  dict set used [[[$inst findITerm QN] getNet] getName] 1
}
foreach net [dict keys $boundary] {
  if {![dict exists $used $net]} {
    dict unset boundary $net
  }
}

set file [open $out/cones.tcl w]
puts $file "# Written by flow/sat_cones.tcl from [file tail $::env(SAT_NETLIST)]"
puts $file "set sat_added {"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $added]] {
  puts $file "  [list [list [$inst getName] [[$inst getMaster] getName] [[[$inst findITerm D] getNet] getName] [[[$inst findITerm QN] getNet] getName] [clock_source $inst]]]"
}
puts $file "}"
puts $file "set sat_changed {"
foreach inst [dict keys $changed] {
  puts $file "  [list [list [$inst getName] [[[$inst findITerm D] getNet] getName]]]"
}
puts $file "}"
puts $file "set sat_cells {"
foreach cell $cells {
  puts $file "  [list $cell]"
}
puts $file "}"
puts $file "set sat_boundary {"
dict for {net source} $boundary {
  puts $file "  [list $net $source]"
}
puts $file "}"
close $file

set summary [open $out/cones.txt w]
puts $summary "registers in the patched netlist: $registers, in the release: [dict size $release_registers]"
puts $summary "new registers: [dict size $added]"
puts $summary "changed registers: [dict size $changed]"
foreach inst [dict keys $changed] {
  puts $summary "  [$inst getName]"
}
puts $summary "cells in their fan-in cones: [expr {[llength $cells] + $reused}], of which the release has $reused and [llength $cells] are copied"
puts $summary "nets at the cones' boundary: [dict size $boundary], of which $matched carry the values of a release net"
close $summary
puts [exec cat $out/cones.txt]
