# Clock tree and post-tree repair

source flow/common.tcl
source flow/corners.tcl
file mkdir $build/objects
read_stage 4_place.odb {ss ff} 0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_repair_cells
set block [ord::get_db_block]

# Take the SRAM clock pins off the port nets
# The tree builder gives the macros of a net a tree of their own, which clocks them far from their
# registers. Their pins are hung on the register tree below instead.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property [get_property $clock sources] full_name]
}
set macro_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_ports} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off the port nets"

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# Port at the root of a clock net, traced up through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return "" }
    set net $input
  }
  return ""
}

# Leaf nets of the tree: driven by a buffer, with a register among their loads
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $registers == 0} continue
  lappend leaf_nets [list $net [clock_root $net] [$driver getLocation]]
}

# Hang each macro clock pin on the nearest leaf net of its clock
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaf_nets {
    lassign $leaf net root location
    if {$root ne $port} continue
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no leaf net of $port for [[$iterm getInst] getName]"
    exit 1
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Propagate the clocks and refer the port budgets to the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Split clock nets whose sinks see a slow edge
# The clk_half tree is too small for leaf clusters, and its last level spans the output registers
# along the north edge. Each net with a sink slew over CTS_SPLIT_SLEW at the slow corner gets two
# buffers, one for each half of its sinks by x, so that every sink keeps the same number of stages.
proc sink_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[sink_slew $pin] > $::env(CTS_SPLIT_SLEW)} {
    dict set slow_nets [get_name [get_nets -of_objects $pin]] 1
  }
}
set count 0
foreach name [dict keys $slow_nets] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lappend loads [list {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation] $pin]
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [lmap load $group {lindex $load 2}] \
      -location [list $x $y] -buffer_name clkbuf_split$count
    incr count
  }
  puts "Clock tree: $name split in two, [llength $loads] sinks"
}
estimate_parasitics -placement

# Mean late arrival at the register clock pins of one clock; clock gates are no sinks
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

# Delay the gated branches that the tree left early
# The tree builder balances a clock gate's branch against the free branches only coarsely. The
# counter banks' gated registers came out about 40 ps ahead of the mean of clk_core, and took its
# skew to the 80 ps limit. Each gate whose registers arrive more than CTS_GATE_EARLY ps ahead of
# their clock's mean gets buffers on its clock input, one at a time and at most three.
proc gate_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
proc gate_means {} {
  set totals [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} continue
    dict lappend totals $gate [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {gate arrivals} $totals {
    dict set means $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}
set count 0
for {set round 0} {$round < 3} {incr round} {
  set clock_mean [mean_latency clk_core]
  set early {}
  dict for {gate mean} [gate_means] {
    if {$mean < $clock_mean - $::env(CTS_GATE_EARLY)} { lappend early [list $gate $mean] }
  }
  if {[llength $early] == 0} break
  foreach entry $early {
    lassign $entry gate mean
    set clock_iterm [$gate findITerm CLK]
    foreach pin [get_pins -of_objects [get_nets [[$clock_iterm getNet] getName]]] {
      if {[[sta::sta_to_db_pin $pin] getInst] ne $gate} continue
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_gate$count
      incr count
      puts [format "Clock tree: %s registers %.1f ps ahead of the clock's mean, one buffer added" \
        [$gate getName] [expr {$clock_mean - $mean}]]
    }
  }
  estimate_parasitics -placement
}
puts "Clock tree: $count buffers ahead of clock gates"

# Pad clk_half to the insertion of clk_core
# Its tree is far smaller, so buffers go in at its root. The first one measures the delay of a
# pad buffer, and the rest follow together.
set target [mean_latency clk_core]
set port [[$block findBTerm clk_half] getBBox]
set location [list [expr {[$port xMin] / 1000.0}] [expr {[$port yMin] / 1000.0 - 2.0}]]
proc add_pad {name} {
  set net [[[$::block findBTerm clk_half] getNet] getName]
  insert_buffer -net $net -buffer_cell $::env(CTS_PAD_BUFFER) -location $::location -buffer_name $name
}
set before [mean_latency clk_half]
add_pad clk_half_pad0
estimate_parasitics -placement
set after [mean_latency clk_half]
set needed [expr {round(($target - $before) / ($after - $before))}]
for {set count 1} {$count < $needed} {incr count} {
  add_pad clk_half_pad$count
}
estimate_parasitics -placement
puts [format "Clock tree: clk_core mean %.1f ps, clk_half mean %.1f ps before padding, %.1f ps after" \
  $target $before [mean_latency clk_half]]
puts "Clock tree: $count pad buffers on clk_half"
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_corners "After the tree" {ss ff}
write_db $build/objects/5_1_tree.odb

# Repair setup at the slow corner, then hold at every corner with the HB delay cells freed
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN) -max_utilization 75
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 80
report_corners "After repair" {ss ff}

# Legalize and connect the new cells
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "Clock tree stage" {ss ff}
report_clock_skew -setup -digits 1
report_design_area
write_db $build/objects/5_2_func.odb
