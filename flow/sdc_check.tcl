# Stand-alone SDC check

set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set result $::env(CHECK_RESULT)

# Read the corner's Liberty, the hand-off layout with its parasitics, and the SDC, nothing else
puts "sdc-check: reading the $corner Liberty, [file tail $::env(CHECK_DATABASE)] and [file tail $::env(CHECK_SPEF)]"
suppress_message STA 1212
set libs [dict get {ss CELL_LIBS tt CELL_LIBS_TT ff CELL_LIBS_FF} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)
puts "sdc-check: reading [file tail $sdc]"
read_sdc $sdc

# Count the endpoints with a setup or hold check
set timed 0
foreach pin [sta::endpoints] {
  foreach slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr timed
      break
    }
  }
}

# Report the worst slacks and the count
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set summary [format "setup WNS %.3f ps TNS %.3f ps hold WNS %.3f ps timed endpoints %d" $setup $tns $hold $timed]
puts "sdc-check: [file tail $sdc] at $corner: $summary"
set file [open $result w]
puts $file $summary
close $file

# Dump the constraints as read, for the comparison with the flow's session
write_sdc -no_timestamp -digits 4 [file rootname $result].sdc
