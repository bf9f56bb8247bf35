# CI checks after global placement

source flow/common.tcl
read_views
read_db $build/4_1_global.odb
set failures {}

# Fail on any constraint whose object query matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set mode $::env(CI_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
puts "Reading $sdc"
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ""
  rename ::ci_$command ::$command
}

# Find unconstrained endpoints
puts "Checking endpoints in mode $mode"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock \
  > $reports/ci_check_setup_$mode.txt

# check_setup counts an endpoint reached only from an unclocked input as unconstrained, even when
# a set_max_delay bounds it (asynchronous and static test inputs). Such an endpoint passes only if
# it ends a path of the "path delay" group; every other line of the report fails.
report_checks -path_delay max -path_group [list "path delay"] -group_path_count 1000000 \
  -endpoint_path_count 1 -format end -no_line_splits > $reports/ci_bounded_$mode.txt
set bounded_pins {}
set report [open $reports/ci_bounded_$mode.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> pin]} {
    dict set bounded_pins $pin 1
  }
}
close $report
set unbounded {}
set bounded 0
set report [open $reports/ci_check_setup_$mode.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  set pin [string trim $line]
  if {$pin eq ""} continue
  if {[dict exists $bounded_pins $pin]} {
    incr bounded
  } else {
    lappend unbounded $pin
  }
}
close $report
puts "Endpoints bounded only by set_max_delay: $bounded"
if {[llength $unbounded]} {
  set examples [join [lrange $unbounded 0 19] "\n  "]
  lappend failures "[llength $unbounded] unconstrained endpoints in mode $mode, for example:\n  $examples"
}

# The layout checks need one mode only
if {$mode ne "func"} {
  set macros {}
} else {
  set macros [macro_instances]
}

# Macros: fixed, inside the core, on the grid, in a legal orientation and apart from each other
puts "Checking macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid connected once the cells are legal
set open_pins 0
foreach inst [expr {$mode eq "func" ? [$block getInsts] : {}}] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend failures "supply pin $pin is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are not connected"
}
if {$mode eq "func"} {
  puts "Checking supplies"
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] CI check(s) failed after global placement in mode $mode"
}
puts "CI checks after global placement passed in mode $mode"
