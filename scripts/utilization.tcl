# Core utilization check
# Usage: openroad -exit -no_init scripts/utilization.tcl with DATABASE and MAX_PERCENT in the environment

set database $::env(DATABASE)
set limit $::env(MAX_PERCENT)
puts "utilization: reading $database"
read_db $database

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Sum cells, taps and macros, leaving fill and decap out
set used 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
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
puts [format "utilization: %d instances, %.1f%% of the core (limit %.1f%%)" $counted $percent $limit]
if {$percent > $limit} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
