# Workload power by unit and kind

set database $::env(DATABASE)
set spef     $::env(SPEF)
set activity $::env(ACTIVITY)
set output   $::env(OUTPUT)

# Load the typical corner with the layout's parasitics
foreach lib [concat $::env(CELL_LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Annotate the workload's toggle rates and duties
if {![file readable $activity]} {
  puts "Error: no activity file $activity"
  exit 1
}
namespace eval ::so {}
source $activity
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "output"} continue
  if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
}
puts "power_split: $unannotated output pins without workload activity"

# Sort each cell into its unit and its kind
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first . $name] < 0} { return "top level repair" }
  regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {[*]} unit
  return $unit
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set kinds {macro_clock macro_other clock_tree registers logic}
set totals [dict create]
set grand [dict create]
foreach kind $kinds { dict set grand $kind 0.0 }
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set cell [get_property $inst ref_name]
  set power [tcl::mathop::+ {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]]
  if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
    set kind macro_other
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} { lappend macro_clock_pins [list $inst $pin] }
    }
  } elseif {[string match ICG* $cell] || ($db_inst ne "NULL" && [drives_clock $db_inst])} {
    set kind clock_tree
  } elseif {$db_inst ne "NULL" && [[$db_inst getMaster] isSequential]} {
    set kind registers
  } else {
    set kind logic
  }
  set unit [expr {$kind eq "clock_tree" ? "clock tree" : [unit_of $name]}]
  if {![dict exists $totals $unit]} {
    foreach k $kinds { dict set totals $unit $k 0.0 }
  }
  dict set totals $unit $kind [expr {[dict get $totals $unit $kind] + $power}]
  dict set grand $kind [expr {[dict get $grand $kind] + $power}]
}

# Split each macro's power at its clock pins
# The views charge a fixed energy on every edge of a clock pin, whatever the enables, so the clock
# pins' share is their annotated edge rate times that energy, read from the view's first value.
proc clock_pin_energy {cell pin} {
  foreach lib $::env(MACRO_LIBS) {
    if {[file rootname [file tail $lib]] ne $cell} continue
    set text [read [set handle [open $lib]]]
    close $handle
    set at [string first "pin($pin)" $text]
    if {$at < 0 || ![regexp -start $at {rise_power[^\{]*\{[^\}]*values\s*\(\s*"([0-9.eE+-]+)} $text -> energy]} {
      puts "Error: no clock pin energy for $cell/$pin"
      exit 1
    }
    return [expr {$energy * 1e-12}]
  }
  puts "Error: no view for $cell"
  exit 1
}
set report [open $output w]
puts $report "Macros: power at the clock pins, edge rate times the view's energy per edge (mW)"
puts $report [format "%-40s %10s %10s %s" instance total clock_pins "clock edges"]
set macro_rows [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst pin
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set pin_name [get_property $pin lib_pin_name]
  set density [lindex [get_property $pin activity] 0]
  set clock [expr {$density * [clock_pin_energy $cell $pin_name]}]
  dict lappend macro_rows $name [list $pin_name $density $clock]
}
dict for {name pins} $macro_rows {
  set inst [get_cells $name]
  set total [tcl::mathop::+ {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]]
  set clock [tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 2}]]
  set unit [unit_of $name]
  dict set totals $unit macro_other [expr {[dict get $totals $unit macro_other] - $clock}]
  dict set totals $unit macro_clock [expr {[dict get $totals $unit macro_clock] + $clock}]
  dict set grand macro_other [expr {[dict get $grand macro_other] - $clock}]
  dict set grand macro_clock [expr {[dict get $grand macro_clock] + $clock}]
  set edges [join [lmap entry $pins {format "%s %.3g/ns" [lindex $entry 0] [expr {[lindex $entry 1] * 1e-9}]}] ", "]
  puts $report [format "%-40s %10.3f %10.3f %s" $name [expr {$total * 1e3}] [expr {$clock * 1e3}] $edges]
}

# Tabulate by unit, largest first
puts $report ""
puts $report "Power by unit and kind (mW, typical corner, workload activity)"
puts $report [format "%-24s %12s %12s %12s %12s %12s %10s" unit {*}$kinds total]
set order [lsort -real -decreasing -index 1 [lmap {unit row} $totals {
  list $unit [tcl::mathop::+ {*}[dict values $row]]
}]]
foreach entry $order {
  lassign $entry unit sum
  set row [dict get $totals $unit]
  puts $report [format "%-24s %12.3f %12.3f %12.3f %12.3f %12.3f %10.3f" $unit \
    {*}[lmap kind $kinds {expr {[dict get $row $kind] * 1e3}}] [expr {$sum * 1e3}]]
}
set sum [tcl::mathop::+ {*}[dict values $grand]]
puts $report [format "%-24s %12.3f %12.3f %12.3f %12.3f %12.3f %10.3f" all \
  {*}[lmap kind $kinds {expr {[dict get $grand $kind] * 1e3}}] [expr {$sum * 1e3}]]

# Report the duty of each access enable and of the decoder's busy flags
puts $report ""
puts $report "Duty of enables and busy flags on the workload"
foreach pattern {*u_macro/ce_in *u_macro/we_in *u_macro/ren_in *u_macro/wen_in
                 u_chien_search.active*/QN u_key_equation.state*/QN u_decoder_control.state*/QN} {
  foreach pin [get_pins -hierarchical -quiet $pattern] {
    lassign [get_property $pin activity] density duty
    puts $report [format "%-60s duty %6.4f  toggles %.4g/ns" [get_full_name $pin] $duty [expr {$density * 1e-9}]]
  }
}

# Count the registers behind a clock gate
proc behind_gate {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return 0 }
    set net $input
  }
  return 0
}
set flops 0
set gated 0
foreach db_inst [$block getInsts] {
  set master [$db_inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock [$db_inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  incr flops
  incr gated [behind_gate [$clock getNet]]
}
puts $report ""
puts $report [format "Registers behind a clock gate: %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]
close $report
puts [exec cat $output]
