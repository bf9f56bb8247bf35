# SLVT share of standard cells
# Usage: openroad -exit -no_init scripts/vt_share.tcl with DATABASE and MAX_PERCENT in the environment

set database $::env(DATABASE)
set limit $::env(MAX_PERCENT)
puts "vt_share: reading $database"
read_db $database

# Count standard cells by their flavour suffix, leaving fill, taps and macros out
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*FILL*" [$master getName]] || [string match "TAPCELL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    puts "vt_share: FAIL cell [$inst getName] of master [$master getName] has no known flavour"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "vt_share: FAIL no standard cells in $database"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "vt_share: %-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set percent [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_share: SLVT %.1f%% of %d cells (limit %.1f%%)" $percent $total $limit]
if {$percent > $limit} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
