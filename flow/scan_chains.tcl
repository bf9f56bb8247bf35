# Scan chain stitching by placement

# Clock port that reaches an instance pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Driver instance of a net, or NULL
proc net_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set block [ord::get_db_block]

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $domain $inst
  dict set flop_domain $inst $domain
}

# Order domains by their mean x, and each domain's flops in 10 um columns, up and down in turn
set ranked {}
dict for {domain flops} $domains {
  set sum 0
  foreach flop $flops {
    incr sum [[$flop getBBox] xMin]
  }
  lappend ranked [list [expr {$sum / [llength $flops]}] $domain]
}
set order {}
foreach entry [lsort -integer -index 0 $ranked] {
  set domain [lindex $entry 1]
  set placed {}
  foreach flop [dict get $domains $domain] {
    set box [$flop getBBox]
    set column [expr {[$box xMin] / 10000}]
    set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    lappend placed [list $column $y $flop]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lappend order [lindex $entry 2]
  }
}

# A synchronizer's first stage takes its D from a port or from another domain's flop,
# directly or through buffers and inverters
proc takes_foreign_data {flop} {
  global flop_domain
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    if {[dict exists $flop_domain $driver]} {
      return [expr {[dict get $flop_domain $driver] ne [dict get $flop_domain $flop]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [$driver getITerms]] > 4} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Cut the order into equal chains and stitch them
set chains $::env(SCAN_CHAINS)
set total [llength $order]
set latch_master [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]
set report [open $::build/reports/scan_chains.txt w]
puts $report [format "%-6s %7s %8s %-26s %s" chain flops lockups domains tail]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set flops [lrange $order $first $last]

  # Never end a chain on a synchronizer's first stage
  for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
    if {![takes_foreign_data [lindex $flops $index]]} break
  }
  set tail [lindex $flops $index]
  set flops [concat [lreplace $flops $index $index] [list $tail]]

  # Nor end a domain's run on one, where its output would feed the lockup latch besides the second
  # stage: swap it with the nearest earlier flop of its run that is no first stage
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set flop [lindex $flops $index]
    set domain [dict get $flop_domain $flop]
    if {$domain eq [dict get $flop_domain [lindex $flops [expr {$index + 1}]]] || ![takes_foreign_data $flop]} continue
    set swapped 0
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $flops $other]
      if {[dict get $flop_domain $candidate] ne $domain} break
      if {[takes_foreign_data $candidate]} continue
      set flops [lreplace [lreplace $flops $other $other $flop] $index $index $candidate]
      set swapped 1
      break
    }
    if {!$swapped} {
      error "scan chain $chain: the run of $domain ends on first stages only"
    }
  }

  # Feed the head from scan_in
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set chain_lockups 0
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [dict get $flop_domain $previous] ne [dict get $flop_domain $flop]} {
      # Hold the previous domain's bit for half a cycle where the chain changes clock. The latch is a
      # sink of the previous flop's clock net, so it is placed at that flop.
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source_net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $source_net
    set source_net [[$flop findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $source_net
    }
    set previous $flop
  }

  # Drive scan_out from the tail
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $source_net

  # Drop the tie cell that held scan_out low, and the port buffer behind it. A buffer left
  # on the old net, which keeps the port's name, would write a second driver of the port.
  set net $old_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} break
    set input_net "NULL"
    if {[string match BUF* $master]} {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }

  set names [lsort -unique [lmap flop $flops {dict get $flop_domain $flop}]]
  puts $report [format "%-6d %7d %8d %-26s %s" $chain [llength $flops] $chain_lockups [join $names ,] [$tail getName]]
  incr lockups $chain_lockups
}
close $report
puts "Scan: $total flops in $chains chains, $lockups lockup latches"
