# Release 1.1's setup slack at SS through the drivers of the release nets
# that the ECO cones end on, and of the release's plain buffers below them,
# on release 1.1's final database and its extraction (the finish stage's
# SPEF). flow/sat_patch.tcl reads the file, so that new loads stay off the
# release nets with little slack.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $threads
set out [stage sat_patch]

read_db $::env(RELEASE_ODB)
load_corners
read_spef -corner slow $::env(RELEASE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
source $out/cones.tcl

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set roots {}
foreach {net source} $sat_boundary {
  lassign $source kind name pin
  if {$kind ne "cell" && $kind ne "register"} {
    continue
  }
  set plain_name [string map {\\ {}} $name]
  if {$kind eq "register" && $pin eq "" && ![dict exists $instances $plain_name]} {
    # a new register
    continue
  }
  if {![dict exists $instances $plain_name]} {
    error "ECO slack: the release has no instance $name"
  }
  if {$pin eq ""} {
    set pin QN
  }
  set iterm [[dict get $instances $plain_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO slack: $name/$pin has no net"
  }
  dict set roots [$iterm getNet] 1
}

set nets {}
foreach root [dict keys $roots] {
  foreach net [release_buffer_tree $root] {
    dict set nets $net 1
  }
}
set file [open $out/release_slack.txt w]
puts $file "# Written by flow/sat_slack.tcl: release net, setup slack at SS in ps through its driver"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $nets]] {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  puts $file "[$net getName] [format %.1f [through_slack $driver]]"
}
close $file
puts "release nets with their slack: [dict size $nets] ([dict size $roots] at the cones' boundary)"
