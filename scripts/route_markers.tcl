# Router markers on the final layout

set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]

# Give every clock net the double-spacing rule, to show that the check fails on a bad layout
if {[info exists ::env(RULE_ON_EVERY_CLOCK)]} {
  set rule ""
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { set rule [$net getNonDefaultRule] }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setNonDefaultRule $rule }
  }
}

# List the nets whose wires the check holds to a wider rule, and the supplies
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
    dict set ruled [$net getName] [expr {[$net getNonDefaultRule] eq "NULL" ? "supply" : [[$net getNonDefaultRule] getName]}]
  }
}
puts "route_markers: [dict size $ruled] nets with a non-default rule or a supply"
if {[dict size $ruled] < 3} {
  puts "route_markers: FAIL no clock net carries a non-default rule"
  exit 1
}

# Run the router's checker in strips, which keeps each report under its marker cap
set die [$block getDieArea]
set strips 12
set width [expr {([$die xMax] - [$die xMin] + $strips - 1) / $strips}]
set total 0
set on_ruled 0
set kinds [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
  set x0 [expr {[$die xMin] + $strip * $width}]
  set x1 [expr {min([$die xMax], $x0 + $width)}]
  set report $out_dir/route_markers_$strip.rpt
  file delete $report
  drt::check_drc_cmd $report $x0 [$die yMin] $x1 [$die yMax] DRC
  if {![file exists $report]} {
    puts "route_markers: FAIL the checker wrote no report for strip $strip"
    exit 1
  }
  set text [read [set handle [open $report]]]
  close $handle
  set markers [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end]
  if {[llength $markers] >= 500} {
    puts "route_markers: FAIL strip $strip reached the checker's cap of 500 markers"
    exit 1
  }
  foreach marker $markers {
    if {![regexp {^([^\n]+)\n\s*srcs: ([^\n]*)\n.*on Layer (\S+)} $marker -> type sources layer]} {
      puts "route_markers: FAIL unparsed marker in strip $strip: [string range $marker 0 80]"
      exit 1
    }
    incr total
    dict incr kinds "$type on $layer"
    foreach source $sources {
      set name [string map {\\ {}} [lindex [split $source :] 1]]
      if {[string match net:* $source] && [dict exists $ruled $name]} {
        incr on_ruled
        puts "route_markers: $type on $layer touches $name ([dict get $ruled $name])"
        break
      }
    }
  }
}

# Report by kind and judge the ruled nets
dict for {kind count} $kinds {
  puts [format "route_markers: %4d %s" $count $kind]
}
puts "route_markers: $total markers in all, $on_ruled on a net with a non-default rule or a supply"
if {$on_ruled > 0} {
  puts "route_markers: FAIL $on_ruled markers on ruled nets"
  exit 1
}
puts "route_markers: PASS no marker on a net with a non-default rule or a supply"
