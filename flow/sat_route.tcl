# ECO routing: detailed routing of the nets that the patch changed, on
# release 1.1's wiring, and timing at SS, TT and FF on fresh extraction

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] retry.tcl]
source [file join [file dirname [info script]] sat_common.tcl]
set_thread_count $threads
set out [stage sat_route]
set script [file normalize [info script]]

proc route_and_report {} {
  global out design platform sdc_func
  route_detailed $out/drc.rpt
  if {![design_is_routed]} {
    write_db $out/failed.odb
    error "detailed routing left unrouted nets; see $out/drc.rpt"
  }
  write_db $out/$design.odb
  wire_report $out/clock_wires.txt detailed_route clock

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner $out/$design.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_func
  eco_paths $out after_routing
}

# A further try after DRT-1231 (flow/retry.tcl)
if {[info exists ::env(ROUTE_RETRY_DB)]} {
  read_db $::env(ROUTE_RETRY_DB)
  load_corners
  nudge_instances $::env(ROUTE_RETRY_NUDGE)
  route_and_report
  exit
}

read_db $build/sat_patch/$design.odb
load_corners
if {[catch {route_and_report} message]} {
  puts "detailed routing stopped: $message"
  route_tries $script $build/sat_patch/$design.odb $message $out
}
