# Timing model of one mode at one corner

source flow/common.tcl
source flow/corners.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(DESIGN)_${mode}_$corner
read_corners [list $corner]
read_db $build/7_eco.odb
read_spef $build/7_eco.spef

# Drop the driving cells from a copy of the stand-alone SDC, because write_timing_model would add
# them to every arc
set file [open $build/views/$view.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
if {[string first set_driving_cell $constraints] >= 0} {
  error "a driving cell is left in the copy of $view.sdc"
}
file mkdir $build/objects/sdc
set file [open $build/objects/sdc/${view}_model.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $build/objects/sdc/${view}_model.sdc

# Write the model. write_timing_model leaves the SDC's timing derates out of the arcs, so the chip
# applies its own.
write_timing_model -library_name $view -cell_name $::env(DESIGN) $build/views/$view.lib
puts "Views: wrote $build/views/$view.lib"
