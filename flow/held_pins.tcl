# Pin places of a released layout

read_db $::env(DATABASE)
set block [ord::get_db_block]
set output [open $::env(OUTPUT) w]
puts $output "# Pin places of $::env(RELEASE), written by flow/held_pins.tcl from its floorplan; do not edit"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {([$box xMax] - [$box xMin]) / 1000.0}]
      set height [expr {([$box yMax] - [$box yMin]) / 1000.0}]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      puts $output [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
        [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
      incr placed
    }
  }
  if {$placed != 1} {
    puts "Error: [$bterm getName] has $placed pin shapes"
    exit 1
  }
}
close $output
puts "held_pins: [llength [$block getBTerms]] ports read, places written to $::env(OUTPUT)"
