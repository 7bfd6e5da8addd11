# Further tries at a detailed routing that stops on DRT-1231, each in a
# session of its own on the database as it stood before the first try.
#
# In the fourth release run the router stopped in its first pass with
# DRT-1231 on a register's scan-enable pin. The pin's one access point lay
# 3 nm east of the edge between two of the first pass's routing windows
# (seven 570 nm routing cells wide, from the die's origin), while the pin's
# metal reached 11 nm into the western window, and the ECO's global route
# had run that pin's net through the western window, so that window took
# the pin and found no access point inside it. So each instance that the
# router names moves by one site along its row, to the nearest free place
# with fill taken out (west first, then east, and one site further at each
# new stop on the same instance), and its nets are routed again. In the
# fourth release 1.1 run a register in bank 2's fence had no free site
# within 20 on either side, so an instance without one is mirrored about
# its vertical axis in place instead, which moves its pins and their access
# points along the row.

# Detailed routing; a DRT-1231 stop becomes the error "DRT-1231 at PIN"
proc route_detailed {drc} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error "DRT-1231 at $pin"
    }
    error $message
  }
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
  return $violations
}

proc fill_gaps {} {
  set fill {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill
  check_placement -verbose
  global_connect
}

# Moves the named instances, in the session of a further try
proc nudge_instances {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  remove_fillers
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set moves {}
  foreach name $names {
    dict incr moves $name
  }
  dict for {name count} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "routing retry: no instance $name"
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set core [$block getCoreArea]
    set free {}
    for {set k 1} {$k <= 20 && [llength $free] < $count} {incr k} {
      foreach shift [list [expr {-$k * $step}] [expr {$k * $step}]] {
        set left [expr {$x + $shift}]
        if {$left < [$core xMin] || $left + $width > [$core xMax]} {
          continue
        }
        set clear 1
        foreach other [$block getInsts] {
          if {$other eq $inst} {
            continue
          }
          set box [$other getBBox]
          if {[$box xMin] < $left + $width && [$box xMax] > $left && [$box yMin] < $y + $height && [$box yMax] > $y} {
            set clear 0
            break
          }
        }
        if {$clear && [llength $free] < $count} {
          lappend free $left
        }
      }
    }
    if {[llength $free] < $count && $count == 1} {
      set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      $inst setOrient $flipped
      $inst setLocation $x $y
      puts "routing retry: $name mirrored to $flipped in place, no free site within 20"
    } elseif {[llength $free] < $count} {
      error "routing retry: no free place for $name"
    } else {
      set left [lindex $free end]
      $inst setLocation $left $y
      puts "routing retry: $name moved from $x to $left"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_placement -verbose
  global_route -end_incremental
  fill_gaps
}

# Runs the stage's script again, up to three times, on the saved database
# with the instances named so far moved. The script takes its further try
# from ROUTE_RETRY_DB and ROUTE_RETRY_NUDGE.
proc route_tries {script pre_route message out} {
  set nudged {}
  for {set try 2} {$try <= 4} {incr try} {
    if {![regexp {^DRT-1231 at (\S+)/[^/]+$} $message -> name]} {
      error "detailed routing stopped: $message"
    }
    lappend nudged $name
    set ::env(ROUTE_RETRY_DB) $pre_route
    set ::env(ROUTE_RETRY_NUDGE) $nudged
    set log $out/route_try$try.log
    if {![catch {exec openroad -no_init -no_splash -threads $::threads -exit $script >& $log}]} {
      puts "routed at try $try, with [join $nudged {, }] moved; see $log"
      unset ::env(ROUTE_RETRY_DB) ::env(ROUTE_RETRY_NUDGE)
      return
    }
    set file [open $log r]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "routing try $try failed; see $log"
    }
    set message "DRT-1231 at $pin"
    puts "try $try stopped: $message"
  }
  error "detailed routing failed at four tries; see $log"
}
