# Clock tree and post-tree repair

source flow/common.tcl
source flow/corners.tcl
file mkdir $build/objects
read_stage 4_place.odb {ss ff} 0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_repair_cells
set block [ord::get_db_block]

# Check that every memory clock is gated
# Each memory clock pin sits behind its own clock gate, whose clock pin is a sink of the tree when it is
# built, so the write clocks of the tap buffers are balanced with their receivers' flops.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property [get_property $clock sources] full_name]
}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$net getName] in $clock_ports} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on the port net [$net getName], not behind a gate"
      exit 1
    }
  }
}

# Build the tree
# Branches longer than CTS_BUFFER_DISTANCE get buffers along them. Without that the Chien search gate's
# tree had a 73 um branch to its eastern leaves that read 102 ps with global-route parasitics.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)

# Remove the tree builder's delay buffers
# The tree builder gives the clock gates a tree of their own and delays each branch, and the whole
# register tree, to the delay that it estimates for the deepest gated branch. On release 1.4's strip
# that took clk_core's insertion to 408 ps. Every delay buffer is removed, and the gates are balanced
# below from the measured arrivals.
set chain {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend chain [$inst getName]
  }
}
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
puts "Clock tree: [llength $chain] delay buffers removed"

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

  # A memory's own clock gate has a single sink, which can't be split
  if {[llength $loads] < 2} continue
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
# Size up every memory's own clock gate
# Each drives one macro clock pin of 25 fF, which an ICGx2 drives with a slow edge. The split above
# missed the write gates on the rx clocks, whose pins then read 78 ps at TT, so every gate whose only
# load is a macro clock pin is sized, whatever its slew.
set sized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] isBlock] : "driver"}
  }] driver]
  if {$loads ne "1"} continue
  $inst swapMaster [[ord::get_db] findMaster $::env(CTS_MEMORY_GATE)]
  incr sized
}
puts "Clock tree: $sized memory clock gates sized to $::env(CTS_MEMORY_GATE)"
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
# Feed each clock gate from the point of the tree that balances its registers
# A gate's registers arrive at the arrival of its clock pin plus the delay of the gate and its own
# tree. Each gate of clk_core whose registers are more than CTS_GATE_EARLY ps off the mean of the
# ungated registers is moved to the output of the clock buffer, within CTS_GATE_REACH um, whose
# arrival plus the wire to the gate best gives that mean less the gate's own delay. The three best
# buffers by that estimate are tried, and the one that measures best is kept, counting twice any delay
# that the move adds to the latest of the other sinks. Without that term the counter banks' gates
# took the west half's level-one net and delayed its ungated registers by 35 ps. Buffers of a gated
# branch are never taken, and a buffer left without loads is removed.
proc ungated_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    if {[get_name [get_property $pin clocks]] ne "clk_core"} continue
    if {[gate_of [[sta::sta_to_db_pin $pin] getNet]] ne ""} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc clock_pin_of {gate} {
  set iterm [$gate findITerm CLK]
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} { return $pin }
  }
  return ""
}
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} return
    if {![string match BUF* [[$driver getMaster] getName]]} return
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set gate_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$gate ne ""} { dict lappend gate_pins $gate $pin }
}
proc others_latest {pins} {
  set own [dict create]
  foreach pin $pins { dict set own $pin 1 }
  set latest 0.0
  foreach pin $::core_sinks {
    if {[dict exists $own $pin]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set core_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  if {[get_name [get_property $pin clocks]] eq "clk_core"} { lappend core_sinks $pin }
}
proc feed_gate {gate pins target_mean} {
  set mean [pins_mean $pins]
  if {abs($mean - $target_mean) <= $::env(CTS_GATE_EARLY)} { return 0 }
  set clock_pin [clock_pin_of $gate]
  if {$clock_pin eq "" || [get_name [get_property $clock_pin clocks]] ne "clk_core"} { return 0 }
  set own_delay [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
  set wanted [expr {$target_mean - $own_delay}]
  lassign [$gate getLocation] gate_x gate_y

  # Rank the buffers of the ungated tree by the estimated arrival at the gate
  set ranked {}
  foreach cell [get_cells clkbuf_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_name [get_property $output clocks]] ne "clk_core"} continue
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm Y] getNet]
    if {[gate_of $net] ne "" || $net eq [[$gate findITerm CLK] getNet]} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    if {$distance > $::env(CTS_GATE_REACH)} continue
    set estimate [expr {[get_property $output arrival_max_rise] + $::env(CTS_WIRE_PS_PER_UM) * $distance}]
    lappend ranked [list [expr {abs($estimate - $wanted)}] $net]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 2]

  # Try the best three and keep the one that measures closest
  set clock_iterm [$gate findITerm CLK]
  set original [$clock_iterm getNet]
  set best_net $original
  set best_error [expr {abs($mean - $target_mean)}]
  set others_before [others_latest $pins]
  foreach entry $ranked {
    set net [lindex $entry 1]
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set error [expr {abs([pins_mean $pins] - $target_mean) + 2.0 * max(0.0, [others_latest $pins] - $others_before)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best_net
  if {$best_net ne $original} {
    remove_unloaded $original
  }
  estimate_parasitics -placement
  puts [format "Clock tree: %s registers %+.1f ps off the ungated mean, %+.1f ps from %s" [$gate getName] \
    [expr {$mean - $target_mean}] [expr {[pins_mean $pins] - $target_mean}] [$best_net getName]]
  return [expr {$best_net ne $original}]
}
set target_mean [ungated_mean]
set moved 0
foreach pass {1 2} {
  dict for {gate pins} $gate_pins {
    incr moved [feed_gate $gate $pins $target_mean]
  }
}
puts [format "Clock tree: %d clock gates fed from another point of the tree, ungated mean %.1f ps" $moved $target_mean]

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
