# Synthesis

yosys -import
set top $::env(DESIGN)
set reports $::env(BUILD_DIR)/reports
set libs [glob $::env(BUILD_DIR)/libs/*.lib]
file mkdir $reports

# Read cell and macro views
foreach lib $libs {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
# Take the macros from Liberty even where a behavioral model is listed
foreach macro $::env(MACROS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep each unit under the top as its own module until mapping is done, so that every cell
# name starts with its unit's instance name and the area can be counted per unit.
set units [tee -q -s result.string select -list-mod $top %M A:blackbox %d]
foreach unit [split [string trim $units] "\n"] {
  setattr -mod -set keep_hierarchy 1 $unit
}

# Map the RTL's arrays to flops one element at a time
# Yosys's memory passes would join array elements written together into wider words, and the
# flops would then be named by word, not by element, which hides their RTL names.
yosys proc
opt_clean
memory_dff
memory_collect
memory_map

# Generic synthesis
synth -top $top -flatten -noabc
opt -purge

# Name registers after the RTL signals they hold
splitnets
yosys rename -wire t:*DFF*

# Map flops to the first Vt
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB_PLAIN) {*}$dont_use
opt

# Map logic for delay on every Vt
setundef -zero
set liberty {}
foreach lib $libs {
  if {[string match *fake* [file tail $lib]]} continue
  lappend liberty -liberty $lib
}
set constraint_file $::env(BUILD_DIR)/objects/abc.constr
file mkdir [file dirname $constraint_file]
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $::env(SYNTH_BUFFER) 0]"
# Load each output with four BUFx2 inputs, as the platform does
puts $constraint "set_load 3.9"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/$::env(SYNTH_ABC).script {*}$liberty {*}$dont_use \
  -constr $constraint_file -D $::env(SYNTH_CLOCK_PS)
opt_clean -purge

# Count cells and area by unit before flattening
set stat_libs [concat {*}[lmap lib $libs {list -liberty $lib}]]
tee -q -o $reports/synth_hierarchy.txt stat {*}$stat_libs
set table [open $reports/synth_units.txt w]
puts $table [format "%-40s %-20s %8s %10s" instance unit cells area_um2]
set hierarchy [open $reports/synth_hierarchy.txt]
set text [read $hierarchy]
close $hierarchy
foreach section [lrange [split [string map [list "\n=== " \x01] $text] \x01] 1 end] {
  set unit [lindex [split $section " "] 0]
  if {![regexp {^([^$]+)\$[^.]+\.(.*)$} $unit -> type instance]} continue
  regexp -line {^ *(\d+) +\S+ cells$} $section -> cells
  regexp {Chip area for module[^:]*: +([0-9.]+)} $section -> area
  puts $table [format "%-40s %-20s %8d %10.1f" $instance $type $cells $area]
}
close $table

# Flatten and finish the netlist. Mapped cells get public names first, so that flattening
# prefixes each with its unit's instance name.
yosys rename -enumerate -pattern cell% c:*
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v
