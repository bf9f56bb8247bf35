# Clock tree skew and insertion
# Usage: openroad -exit -no_init scripts/clock_tree.tcl with DATABASE, CORNER (ss, tt or ff), the flow's
# CELL_LIBS, MACRO_LIBS, SET_RC_TCL and SDC_FUNC, and optionally SPEF, MAX_SKEW_PS, MAX_INSERTION_PS,
# MAX_MATCH_PS and MAX_SLEW_PS in the environment

set database $::env(DATABASE)
set corner $::env(CORNER)
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350}]
set max_match [expr {[info exists ::env(MAX_MATCH_PS)] ? $::env(MAX_MATCH_PS) : 30}]
set max_slew [expr {[info exists ::env(MAX_SLEW_PS)] ? $::env(MAX_SLEW_PS) : 60}]
set failed 0

proc fail {message} {
  puts "clock_tree: FAIL $message"
  set ::failed 1
}

# Read one corner's views, the database and the constraints with the clocks propagated
set tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
puts "clock_tree: corner $corner, reading $database"
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat [string map [list _SS_ $tag] $::env(CELL_LIBS)] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "clock_tree: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "clock_tree: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Collect register and macro clock pins by clock; clock gates are no sinks
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    foreach clock [get_property $pin clocks] {
      if {[lsearch -exact [dict get $sinks [get_name $clock]] $pin] < 0} {
        dict lappend sinks [get_name $clock] $pin
      }
    }
  }
}

# Skew and insertion per clock from the late arrival of the rising edge
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    fail "$name reaches no register"
    continue
  }
  set pins [dict get $sinks $name]
  set on_port 0
  set arrivals {}
  set slews {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[llength [$net getBTerms]] > 0} { incr on_port }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "$name has no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
  }
  if {$on_port * 2 > [llength $pins]} {
    fail "$name has no propagated tree: $on_port of [llength $pins] sinks on the port net"
    continue
  }
  if {[llength $arrivals] == 0} continue
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $name $mean
  set skew [expr {$latest - $earliest}]
  set slew [tcl::mathfunc::max {*}$slews]
  set slew_met [expr {$corner ne "tt" || $slew <= $max_slew}]
  set verdict [expr {$skew <= $max_skew && $latest <= $max_insertion && $slew_met ? "PASS" : "FAIL"}]
  puts [format "clock_tree: %-8s %5d sinks  insertion %6.1f ps (mean %6.1f, least %6.1f)  skew %5.1f ps  slew %5.1f ps  %s" \
    $name [llength $arrivals] $latest $mean $earliest $skew $slew $verdict]
  if {$skew > $max_skew} { fail "$name skew [format %.1f $skew] ps over $max_skew ps" }
  if {$latest > $max_insertion} { fail "$name insertion [format %.1f $latest] ps over $max_insertion ps" }

  # The clock-pin slew limit holds at the typical corner
  if {!$slew_met} { fail "$name clock-pin slew [format %.1f $slew] ps over $max_slew ps" }
}

# Match the mean insertion of clk_core and clk_half
if {[dict exists $means clk_core] && [dict exists $means clk_half]} {
  set difference [expr {[dict get $means clk_core] - [dict get $means clk_half]}]
  puts [format "clock_tree: clk_core - clk_half mean insertion %+.1f ps (limit %s ps)" $difference $max_match]
  if {abs($difference) > $max_match} { fail "clk_core and clk_half insertion differ by [format %.1f $difference] ps" }
} else {
  fail "clk_core or clk_half was not measured"
}

if {$failed} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS"
