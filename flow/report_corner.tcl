# Timing of one mode at one corner

source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_corners [list $corner]
read_db $build/$::env(DATABASE_NAME)
read_spef $build/$::env(SPEF_NAME)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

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

# Summary, then the worst paths
set name [file rootname $::env(DATABASE_NAME)]_${mode}_$corner
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set summary [format "%s %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps timed endpoints %d" $mode $corner $setup \
  $tns $hold $timed]
puts $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/$name.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/$name.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$name.txt
set file [open $reports/$name.summary w]
puts $file $summary
close $file
