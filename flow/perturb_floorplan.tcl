# Floorplan faults for the checker's own test

source flow/common.tcl
read_db $build/4_1_global.odb
set block [ord::get_db_block]

# Turn a capture RAM's pins away from its logic
foreach inst [macro_instances] {
  if {[string match *capture* [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    puts "Turned [$inst getName] to R0 in place"
    break
  }
}

# Move a scan output to the west edge
place_pin -pin_name {scan_out[0]} -layer $::env(PIN_LAYER_HORIZONTAL) -location {0 10} -pin_size {0.024 0.2} \
  -force_to_die_boundary
puts "Moved scan_out\[0\] to the west edge"

# Break one scan chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "Disconnected [$inst getName]/SI"
    break
  }
}

# Narrow the die to 4.88:1
set die [$block getDieArea]
set narrow [expr {round(4.88 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $narrow}] [$die yMax]]
puts "Narrowed the die to [expr {$narrow / 1000.0}] um"

write_db $build/objects/perturbed.odb
