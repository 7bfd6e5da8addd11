# ECO patch of release 1.1.1 on release 1.1's final database: the update
# loads of m_upd's output register wait for status_valid instead of
# status_wait. No cell is added, moved or resized.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] stubs.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $threads
set out [stage status_patch]

read_db $::env(RELEASE_ODB)
load_corners
set block [ord::get_db_block]

proc output_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch: no instance $name"
  }
  return [[$inst findITerm $pin] getNet]
}

# Input pins that a net reaches, through the release's plain buffers
proc reached_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUFx[0-9]+f?_ASAP7} [[$inst getMaster] getName]]} {
      lappend pins {*}[reached_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set wait_net [output_net u_stream_out.status_wait_reg QN]
set valid_net [output_net u_stream_out.status_valid_reg QN]
set tvalid_net [output_net u_stream_out.m_upd_tvalid_reg QN]

# The gate of update_free && !status_wait
# It is the one reader of status_wait that also reads m_upd_tvalid. Its
# output feeds only the update loads, while the other reader of
# status_wait drives status_busy and status_wait's own next state.
set tvalid_readers {}
foreach iterm [reached_pins $tvalid_net] {
  dict set tvalid_readers [$iterm getInst] 1
}
set changed {}
foreach iterm [reached_pins $wait_net] {
  if {[dict exists $tvalid_readers [$iterm getInst]]} {
    lappend changed $iterm
  }
}
if {[llength $changed] != 1} {
  error "ECO patch: [llength $changed] gates read both status_wait and m_upd_tvalid, not one"
}
set pin [lindex $changed 0]
set gate [$pin getInst]
set pin_name [$gate getName]/[[$pin getMTerm] getName]
puts "update load gate: $pin_name ([[$gate getMaster] getName]) on [[$pin getNet] getName]"

# Timing through the pin on the release's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RELEASE_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
report_checks -through [get_pins $pin_name] -scenes slow -path_delay max -digits 1 > $out/paths_before.txt
report_checks -through [get_pins u_stream_out.status_valid_reg/QN] -scenes slow -path_delay max -digits 1 >> $out/paths_before.txt
report_checks -through [get_pins $pin_name] -scenes fast -path_delay min -digits 1 >> $out/paths_before.txt

# The finish stage's stubs on unloaded macro pins go back to obstructions
# until the routing is done
foreach stub [unloaded_macro_pins] {
  set wire [[[lindex $stub 0] getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "stub obstructions: [stub_obstructions]"

# Rewire
# The pin leaves status_wait's net for status_valid's. Both nets lose
# their wires, so that the router draws them again.
global_route -start_incremental
set old_net [$pin getNet]
$pin disconnect
$pin connect $valid_net
set touched [list $old_net $valid_net]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
write_db $out/$design.odb

set file [open $out/touched.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file
puts "ECO patch: $pin_name moved from [$old_net getName] to [$valid_net getName]"
