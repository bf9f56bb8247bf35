# Repair and detailed placement

source flow/common.tcl
file mkdir $build/objects
read_checkpoint 4_1_global.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_repair_cells
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout, then setup with ideal clocks
buffer_bare_ports port
repair_design
repair_timing -setup -skip_last_gasp -max_utilization 70

# Count SLVT cells among the standard cells
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match TAPCELL* $cell]} continue
    incr total
    if {[string match *_SL $cell]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $total}]
}

# Hold SLVT under its share of cells: swap SLVT cells back to their LVT twin where the worst slack
# through them leaves room for the slower cell, largest margins first
set target $::env(SLVT_MAX_PERCENT)
foreach margin {200 150 100 70} {
  set share [slvt_share]
  puts [format "SLVT share %.1f%%" $share]
  if {$share <= $target - 2} break
  set swapped 0
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $cell]} continue
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst > $margin} {
      replace_cell $inst [string range $cell 0 end-2]L
      incr swapped
    }
  }
  puts "Swapped $swapped SLVT cells to LVT at a margin of $margin ps"
  estimate_parasitics -placement
  report_worst_slack -max
}
puts [format "SLVT share %.1f%% (limit %s%%)" [slvt_share] $target]

# Legalize and connect the new cells' supplies
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Timing at the slow corner with ideal clocks: worst 20 paths and the slack summary per clock
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-16s %10s %12s %10s" group wns_ps tns_ps failing]
foreach group [sta::path_group_names] {
  set file [string map {" " _} $group]
  report_checks -path_delay max -path_group [list $group] -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_paths_$file.txt
  report_checks -path_delay max -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1 > $build/objects/endpoints.txt
  set worst 0.0
  set total 0.0
  set failing 0
  set first 1
  set endpoints [open $build/objects/endpoints.txt]
  while {[gets $endpoints line] >= 0} {
    if {![regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> required arrival slack]} continue
    if {$first || $slack < $worst} { set worst $slack }
    set first 0
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  close $endpoints
  if {$first} continue
  puts $summary [format "%-16s %10.1f %12.1f %10d" $group $worst $total $failing]
}
close $summary
puts [read [open $reports/place_timing.txt]]
report_worst_slack -max
report_tns
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_db $build/4_place.odb
