# ECO on the routed layout

source flow/common.tcl
source flow/corners.tcl
set corners {ss ff}
read_corners $corners
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $build/$input.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Read the sign-off's parasitics for each corner where they are given, else the input's extraction
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
foreach corner $corners {
  set found {}
  if {$spef_dir ne ""} {
    set found [lsearch -all -inline -nocase [glob -nocomplain -tails -directory $spef_dir *.spef] "$corner.spef"]
  }
  set spef [expr {[llength $found] == 1 ? [file join $spef_dir [lindex $found 0]] : "$build/$input.spef"}]
  puts "ECO: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}

# Read the mode that this pass repairs. The flow repairs both modes before routing, and the ECO
# mends what the routed parasitics leave, one mode a session.
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
report_corners "Before the ECO ($mode mode)" $corners

# Find ports without a buffer
# Hold repair puts HB delay cells between some inputs and their port buffer, and those count as the
# port's buffer here.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property [get_property $clock sources] full_name]
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
set bare_ports [unbuffered_ports]
puts "ECO: [llength $bare_ports] ports without a buffer"

# Repair what fails, and slew near its limit
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slow_pins [sta::max_slew_violation_count]
set slew_slack 100.0
if {[sta::max_slew_check_limit] < 1e30} {
  set slew_slack [expr {100.0 * [sta::max_slew_check_slack_limit]}]
}
puts "ECO: $slow_pins pins over their slew limit, worst slew slack [format %.1f $slew_slack]% of the limit"
set slew_repair [expr {$slew_slack < $::env(ECO_SLEW_MARGIN)}]
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && [llength $bare_ports] == 0 && !$slew_repair} {
  puts "ECO: nothing to fix (setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps)"
} else {
  set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_repair_cells

  # Lock the placed cells, so that only new and resized cells move
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  global_route -start_incremental
  foreach name $bare_ports {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name eco_port_$name \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }

  # Size and buffer on the extracted parasitics
  # A pin within ECO_SLEW_MARGIN percent of its slew limit is repaired to a 10% margin, because the
  # sign-off's extraction of the same wires can read a few picoseconds more. The HB delay cells are barred
  # from this repair, because as slew and wire buffers they took over 120 ps each on a clk_core path.
  # Setup is read again after it, since the new buffers can slow a path that met before.
  if {$slew_repair} {
    set_dont_use [get_lib_cells HB*]
    repair_design -slew_margin 10 -max_utilization 85
    unset_dont_use [get_lib_cells HB*]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  }
  if {$setup < 0} { repair_timing -setup -skip_last_gasp -max_utilization 85 }
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -max_utilization 85
  }

  puts "ECO: after repair, setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, new wires not yet extracted"

  # Name the ECO's hold buffers apart from the flow's, by mode
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {^hold[0-9]+$} [$inst getName]]} {
      $inst rename eco_${mode}_[$inst getName]
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Destroy the wires of every net on a new, resized or moved cell, then route them again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  if {[file exists $::env(ECO_REROUTE_NETS)]} {
    set file [open $::env(ECO_REROUTE_NETS)]
    foreach name [read $file] {
      dict set touched $name [$block findNet $name]
    }
    close $file
  }
  puts "ECO: [dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  # Route. The router checks the whole block again and can lose the access point of a pin on a net that the
  # ECO did not touch (DRT-1231). Routing on from the aborted route leaves thousands of violations, so the
  # stage names the pin's net in ECO_REROUTE_NETS and stops, and make runs the pass again from its input with
  # that net's wires destroyed as well.
  set route_log $reports/eco_route_$mode.log
  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
  } message]
  utl::teeFileEnd
  if {$failed} {
    set file [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "ECO: detailed route failed: $message"
    }
    set file [open $::env(ECO_REROUTE_NETS) a]
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts $file [$net getName]
      puts "ECO: route again from the input, with net [$net getName] of pin $pin destroyed too"
    }
    close $file
    exit 3
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Write the layout, then extract it
check_placement -verbose
write_db $build/$output.odb
write_def $build/$output.def
write_verilog $build/$output.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$output.spef
foreach corner $corners {
  read_spef -corner $corner $build/$output.spef
}
report_corners "After the ECO ($mode mode)" $corners
