# Synthesis: RTL to a flat netlist of LVT cells at the slow corner

source [file join [file dirname [info script]] settings.tcl]
yosys -import
set out [stage synth]

set liberty [kit_libs L SS]
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
set sequential [lindex $liberty end]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $liberty $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --keep-hierarchy --no-implicit-memories --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, module by module
# Booth-encoded multipliers have half the partial products of the plain
# array, which shortens the lane's product stages.
synth -top $design -run :fine -booth
synth -top $design -run fine: -noabc
opt -purge

# Registers take the names of their RTL signals
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Mapping without the kit's adder cells, which are slow at this clock
dfflibmap -liberty $sequential {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set script $out/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file

# ABC gets the combinational libraries only: with the sequential one as well,
# its mapper asserted on the window banks' mux trees.
abc -script $script {*}[lrange $liberty_args 0 end-2] {*}$dont_use_args -constr $constraints -D 941

# Cells by unit, before the boundaries go
tee -q -o $out/hierarchy.txt stat {*}$liberty_args -top $design

# Flat netlist whose cell names keep the instance path
flatten
opt_clean -purge
set flattened [split [string trim [tee -q -s result.string select -list $design/c:\$flatten*]] \n]
yosys cd $design
foreach cell $flattened {
  set old [lindex [split $cell /] 1]
  set path {}
  foreach part [split [string map [list "\$flatten\\" {}] $old] .] {
    if {[string index $part 0] eq "\$"} break
    lappend path [string trimleft $part \\]
  }
  yosys rename $old [join $path .]._[incr serial]_
}
yosys cd ..

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert -mapped

# Standard cells by unit, macros apart
set file [open $out/units.txt w]
puts $file [format "%-16s %8s %10s %7s" unit cells area_um2 macros]
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list $design/c:*]] \n] {
  set name [string trimleft [lindex [split $cell /] 1] \\]
  set unit [lindex [split $name .] 0]
  if {[string index $name 0] eq "\$" || [llength [split $name .]] == 1} {
    set unit top
  }
  dict incr units $unit
}
foreach unit [lsort [dict keys $units]] {
  set selection [expr {$unit eq "top" ? "$design/c:* $design/c:u_*.* %d" : "$design/c:$unit.*"}]
  regexp {([0-9]+)} [tee -q -s result.string select -count $selection $design/t:fake* %i] -> macros
  set text [tee -q -s result.string stat {*}$liberty_args $selection $design/t:fake* %d]
  set area 0
  regexp {Chip area for [^:]*: +([0-9.]+)} $text -> area
  puts $file [format "%-16s %8d %10.1f %7d" $unit [expr {[dict get $units $unit] - $macros}] $area $macros]
}
close $file
tee -q -o $out/cells.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
