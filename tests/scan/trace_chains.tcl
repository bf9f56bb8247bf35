# Scan chain trace

set database $::env(SCAN_DATABASE)
set work $::env(SCAN_WORK)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $database"
}

# Write the netlist
write_verilog $work/netlist.v
puts "trace: wrote $work/netlist.v"

# List the masters, marking the ones without signal pins
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  dict set masters $name [expr {$signals ? "logic" : "physical"}]
}
set stream [open $work/masters.txt w]
dict for {name kind} $masters {
  puts $stream "$name $kind"
}
close $stream

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [master_of $inst]
  return [expr {[string match {BUF*} $master] || [string match {HB*} $master]}]
}

proc is_inverter {inst} {
  return [string match {INV*} [master_of $inst]]
}

# Collect the scan loads of a net through buffers and inverters, with the inversions on the way
proc scan_loads {net inversions depth} {
  if {$net eq "NULL"} { return {} }
  if {$depth > 32} {
    error "buffer tree deeper than 32 stages at net [$net getName]"
  }
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_of $inst]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend loads [list latch $inst $inversions]
    } elseif {[is_repeater $inst] && $pin eq "A"} {
      lappend loads {*}[scan_loads [output_net $inst] $inversions [expr {$depth + 1}]]
    } elseif {[is_inverter $inst] && $pin eq "A"} {
      lappend loads {*}[scan_loads [output_net $inst] [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $loads
}

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [master_of $driver]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver] || [is_inverter $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Find what drives a flop's D through buffers and inverters: a port, a flop or other logic
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "NULL"} break
    if {[string match SDFH* [master_of $driver]] || [string match DFF* [master_of $driver]]} {
      return [list flop $driver]
    }
    if {![is_repeater $driver] && ![is_inverter $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return [list logic ""]
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]]} {
    incr scan_flops
  }
}

# Walk every chain from scan_in to scan_out
set faults {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    incr chain_count
  }
}
if {$chain_count == 0} {
  error "no scan_in ports in $database"
}
set summary [open $work/chains.txt w]
set order [open $work/chain_order.txt w]
set visited {}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set flops 0
  set lockups 0
  set domains {}
  set previous ""
  set previous_domain ""
  set pending_latch ""
  set tail ""
  while 1 {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}
      }]
      error "chain $chain: net [$net getName] after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]\
        has [llength $loads] scan loads ([join $names {, }])"
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends on port $object"
      }
      break
    }
    if {[dict exists $visited $object]} {
      error "chain $chain: [$object getName] reached twice"
    }
    dict set visited $object $chain
    set domain [clock_port [$object findITerm CLK]]
    if {$domain eq ""} {
      error "chain $chain: no clock port found for [$object getName]"
    }
    if {$kind eq "latch"} {
      incr lockups
      if {$previous eq ""} {
        lappend faults "chain $chain: lockup latch [$object getName] at the chain head"
      } elseif {$domain ne $previous_domain} {
        lappend faults "chain $chain: lockup latch [$object getName] clocked by $domain after a $previous_domain flop"
      }
      set pending_latch $object
      puts $order "$chain latch [$object getName] $domain"
      set net [[$object findITerm Q] getNet]
      continue
    }
    incr flops
    incr inversions
    if {$previous ne "" && $domain ne $previous_domain && $pending_latch eq ""} {
      lappend faults "chain $chain: no lockup latch from $previous_domain flop [$previous getName]\
        to $domain flop [$object getName]"
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    puts $order "$chain flop [$object getName] $domain"
    set previous $object
    set previous_domain $domain
    set pending_latch ""
    set net [[$object findITerm QN] getNet]
  }
  if {$previous eq ""} {
    error "chain $chain has no scan flops"
  }
  if {$pending_latch ne ""} {
    lappend faults "chain $chain: lockup latch [$pending_latch getName] drives scan_out directly"
  }

  # Check the tail is not a synchronizer's first stage
  lassign [data_source $previous] source_kind source
  if {$source_kind eq "port"} {
    lappend faults "chain $chain: tail [$previous getName] samples port $source"
  } elseif {$source_kind eq "flop" && [clock_port [$source findITerm CLK]] ne $previous_domain} {
    lappend faults "chain $chain: tail [$previous getName] samples [$source getName]\
      from domain [clock_port [$source findITerm CLK]]"
  }

  set parity [expr {$inversions % 2}]
  puts $summary "$chain $flops $parity $lockups [join $domains ,] [$previous getName]"
  puts [format "trace: chain %d  %4d flops  %d lockups  %d inversions (parity %d)  %s" \
    $chain $flops $lockups $inversions $parity [join $domains ,]]
  incr traced $flops
}
close $summary
close $order

# A net that carries a port's name but is not the port's net is written as a second driver of the port
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName] ([master_of [$iterm getInst]])"
    }
  }
  lappend faults "net $name is not connected to port $name but carries its name, driven by [join $drivers {, }]"
}

# Every scan flop must sit on exactly one chain
if {$traced != $scan_flops} {
  lappend faults "$traced of $scan_flops scan flops are on a chain"
}
puts "trace: $traced of $scan_flops scan flops on $chain_count chains"
set stream [open $work/faults.txt w]
foreach fault $faults {
  puts "trace: FAULT $fault"
  puts $stream $fault
}
close $stream
