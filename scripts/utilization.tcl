# Core utilization check
# Usage: openroad -exit -no_init scripts/utilization.tcl with DATABASE, MIN_PERCENT and MAX_PERCENT in the environment

set database $::env(DATABASE)
set limit $::env(MAX_PERCENT)
set floor [expr {[info exists ::env(MIN_PERCENT)] ? $::env(MIN_PERCENT) : 0}]
puts "utilization: reading $database"
read_db $database

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Sum standard cells and macros, leaving fill, decap and taps out
set used 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  incr counted
}
if {$counted == 0} {
  puts "utilization: FAIL no instances in $database"
  exit 1
}
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization: %d instances, %.1f%% of the core (limits %.1f%% to %.1f%%)" $counted $percent $floor $limit]
if {$percent > $limit || $percent < $floor} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
