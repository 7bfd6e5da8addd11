# Finish: fill, netlists, DEF, parasitics and GDS

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] stubs.tcl]
set_thread_count $threads
set out [stage finish]

# The release's finish reads the hold2 stage, and release 1.2's the ECO's
# routing (FINISH_INPUT=sat_route)
set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "hold2"}]
read_db $build/$input/$design.odb
read_libraries

# Fill
# Decap and fill went in before detailed routing, so the rows come here
# full. Gaps that an ECO leaves get fillers, which carry only the rails and
# are safe beside the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Stubs on unloaded macro pins, in place of their obstructions
puts "stubs on unloaded macro pins: [draw_stubs]"

# Database, netlists and DEF
# extract_parasitics drops the router's patches, so everything that carries
# wires is written ahead of it.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v

# Parasitics
# The extraction rules hold a single process corner, so one SPEF serves
# both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# Timing on extracted parasitics
# The SDC is read after the SPEF, so that the port budgets count from the
# extracted clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
timing_summary $out/timing.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 1 > $out/paths_slow.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 1 > $out/paths_hold.txt
report_design_area

# GDS
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz \
  -rd def_file=$out/$design.def \
  -rd template=$platform/KLayout/asap7.lyt \
  -rd lyt=$out/$design.lyt \
  -rd lefs=$lefs \
  -rd gds_files=$gds_files \
  -rd out_file=$out/$design.gds \
  -r $root/flow/gds.py >& $out/gds.log

# Picture
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source [file join [file dirname [info script]] routed_image.tcl]" false
