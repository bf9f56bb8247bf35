# ECO on the routed layout

source flow/common.tcl
source flow/corners.tcl
set corners {ss tt ff}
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

# Find the clock tree's misses on the routed wires, in the functional pass
# A register clock pin over ECO_CLOCK_SLEW ps at the slow corner gets its clock buffer sized up to
# ECO_CLOCK_BUFFER, which keeps the typical corner under the specification's 60 ps, as in the tree stage.
# A register behind an output port with a budget whose clock arrives more than ECO_PORT_EARLY percent of
# the period ahead of its clock's mean at SS gets a pad buffer on its clock pin. The sign-off allows 5%,
# and its extraction can read a few picoseconds more than the flow's. The scan_out ports have only a
# set_max_delay in this mode, so they are left out.
proc sink_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} { return $clock }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set slow_clock_buffers [dict create]
set early_port_pins [dict create]
if {$mode eq "func"} {
  foreach pin [all_registers -clock_pins] {
    set slew [sink_slew $pin]
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} continue
      dict set slow_clock_buffers [$driver getName] 1
      puts [format "ECO: %s at %.1f ps, behind %s" [get_full_name $pin] $slew [$driver getName]]
    }
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  set means [dict create]
  foreach port [all_outputs] {
    if {[string match scan_out* [get_name $port]] || [get_property $port slack_max] > 1e29} continue
    set iterm [port_register [sta::sta_to_db_port $port]]
    if {$iterm eq "" || ![dict exists $clock_pins $iterm]} continue
    set pin [dict get $clock_pins $iterm]
    set clock [get_name [get_property $pin clocks]]
    if {[llength $clock] != 1} continue
    if {![dict exists $means $clock]} { dict set means $clock [mean_latency $clock] }
    set early [expr {[dict get $means $clock] - [get_property $pin arrival_max_rise]}]
    set bound [expr {[get_property [get_clocks $clock] period] * $::env(ECO_PORT_EARLY) / 100.0}]
    if {$early > $bound} {
      dict set early_port_pins [get_full_name $pin] $pin
      puts [format "ECO: port register %s %.1f ps ahead of the mean of %s" [get_full_name $pin] $early $clock]
    }
  }
}
set clock_repair [expr {[dict size $slow_clock_buffers] + [dict size $early_port_pins] > 0}]
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && [llength $bare_ports] == 0 && !$slew_repair && !$clock_repair} {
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

  # Mend the clock misses
  dict for {name unused} $slow_clock_buffers {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
    $inst setPlacementStatus PLACED
    puts "ECO: clock buffer $name sized to $::env(ECO_CLOCK_BUFFER)"
  }
  set count 0
  dict for {name pin} $early_port_pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_clock_pad$count
    incr count
    puts "ECO: pad buffer on the clock pin $name"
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
