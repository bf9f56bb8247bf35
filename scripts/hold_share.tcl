# Hold-buffer share of standard-cell area
# Usage: openroad -exit -no_init scripts/hold_share.tcl with DATABASE, MAX_PERCENT and HOLD_PATTERN in the environment

set database $::env(DATABASE)
set limit $::env(MAX_PERCENT)
# Hold repair names its buffers hold<N>; the ECO stage uses eco_func_hold<N> and eco_shift_hold<N>
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^(eco_(func|shift)_)?hold[0-9]+$}}]
puts "hold_share: reading $database"
read_db $database

# Sum standard-cell area, leaving macros, fill, decap and taps out
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match "*FILL*" $name] || [string match "DECAP*" $name] || [string match "TAPCELL*" $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "hold_share: FAIL no standard cells in $database"
  exit 1
}
set percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area" $hold_count $hold_area $cell_area]
puts [format "hold_share: %.2f%% (limit under %.1f%%)" $percent $limit]
if {$percent >= $limit} {
  puts "hold_share: FAIL"
  exit 1
}
puts "hold_share: PASS"
