# ECO routing: detailed routing of the nets that the patch changed, on
# release 1.1's wiring. Timing is read on fresh extraction by the finish
# stage.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] retry.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $threads
set out [stage status_route]
set script [file normalize [info script]]

proc route_and_report {} {
  global out design
  set violations [route_detailed $out/drc.rpt]
  if {$violations > 0 || ![design_is_routed]} {
    write_db $out/failed.odb
    error "detailed routing left $violations violations or unrouted nets; see $out/drc.rpt"
  }
  write_db $out/$design.odb
  wire_report $out/clock_wires.txt detailed_route clock
}

# A further try after DRT-1231 (flow/retry.tcl, flow/eco_common.tcl)
if {[info exists ::env(ROUTE_RETRY_DB)]} {
  read_db $::env(ROUTE_RETRY_DB)
  load_corners
  reroute_instances [concat $access_misses $::env(ROUTE_RETRY_NUDGE)]
  route_and_report
  exit
}

read_db $build/status_patch/$design.odb
load_corners
reroute_instances $access_misses
if {[catch {route_and_report} message]} {
  puts "detailed routing stopped: $message"
  route_tries $script $build/status_patch/$design.odb $message $out
}
