# Capture error filter ECO

source flow/common.tcl
source flow/corners.tcl
set corners {ss tt ff}
read_corners $corners
set step $::env(ECO_STEP)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $input.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a register of the frozen netlist by its synthesized name
proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: register $name is not in the database"
    exit 1
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Add a cell beside a reference instance; detailed placement legalizes it later
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    puts "Error: cannot create $name of $master"
    exit 1
  }
  set location [$near getLocation]
  $inst setOrient R0
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# Connect a cell's pins, by pin name, to nets; a net given as a name is created
proc hook {inst connections} {
  foreach {pin net} $connections {
    if {[string match "eco_*" $net]} {
      set found [[ord::get_db_block] findNet $net]
      if {$found eq "NULL"} { set found [odb::dbNet_create [ord::get_db_block] $net] }
      set net $found
    }
    [$inst findITerm $pin] connect $net
  }
}

# True when every path from this load ends on scan inputs, through buffers only
proc scan_only {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {$pin eq "SI"} { return 1 }
  if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} { return 0 }
  set output [pin_net [$iterm getInst] Y]
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} continue
    if {![scan_only $load]} { return 0 }
  }
  return 1
}

# The buffered copy of a net whose driver lies nearest to an instance
proc nearest_copy {net near} {
  set target [$near getLocation]
  set best $net
  set best_distance 1e18
  set open [list $net]
  while {[llength $open] > 0} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set location [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $target 0]) + abs([lindex $location 1] - [lindex $target 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} { lappend open [pin_net [$iterm getInst] Y] }
    }
  }
  return $best
}

# Read the mode of this pass, with the input's extraction at every corner. The edit pass reads the
# functional mode, and the repair passes one mode each.
set mode [expr {$step eq "edit" ? "func" : $step}]
foreach corner $corners {
  read_spef -corner $corner $input.spef
}
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_repair_cells
report_corners "Before the $step pass ($mode mode)" $corners

# Record and lock every cell of the input, and keep repair from resizing it, so that only new cells
# are placed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Judge what the repair pass has to do
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_slack 100.0
if {[sta::max_slew_check_limit] < 1e30} {
  set slew_slack [expr {100.0 * [sta::max_slew_check_slack_limit]}]
}
puts "ECO: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, worst slew slack [format %.1f $slew_slack]%"
set slew_repair [expr {$slew_slack < $::env(ECO_SLEW_MARGIN)}]
set setup_repair [expr {$setup < 0}]
set hold_repair [expr {$hold < $::env(ECO_HOLD_MARGIN)}]
if {$step ne "edit" && !$slew_repair && !$setup_repair && !$hold_repair} {
  puts "ECO: nothing to repair in $mode mode"
  file copy -force $input.odb $output.odb
  file copy -force $input.spef $output.spef
  foreach ext {def v} { file copy -force $input.$ext $output.$ext }
  exit 0
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

if {$step eq "edit"} {

  # Registers that the change reads; each gives its inverted output QN
  set source_flop   [register {u_register_file.capture_source$_SDFFE_PN0P_}]
  set read_flop     [register {u_register_file.read_data\[2\]$_SDFF_PP0_}]
  set valid_flop    [register {u_register_file.access_valid$_SDFF_PN0_}]
  set write_flop    [register {u_register_file.access_write$_DFFE_PP_}]
  set data_flop     [register {u_register_file.access_data\[2\]$_DFFE_PP_}]
  set pending_flop  [register {u_capture_ring.pending_valid\[1\]$_SDFF_PN0_}]
  set triggered_flop [register {u_capture_ring.triggered$_SDFFE_PP0P_}]
  set fired_flops   [list [register {u_trigger_unit.fired\[0\]$_SDFF_PN0_}] [register {u_trigger_unit.fired\[1\]$_SDFF_PN0_}]]
  set flag_flops {}
  foreach bit {67 68 69 70} {
    lappend flag_flops [register "u_capture_ring.entry\\\[$bit\\\]\$_DFFE_PP_"]
  }
  # Address bits 0 to 4 sit in flops that synthesis shared with the counter window and the trigger select
  set address_flops {}
  foreach name {
    {u_register_file.counter_read_address\[0\]$_DFFE_PP_} {u_register_file.counter_read_address\[1\]$_DFFE_PP_}
    {u_register_file.counter_read_address\[2\]$_DFFE_PP_} {u_register_file.trigger_select$_DFFE_PP_}
    {u_register_file.counter_read_address\[4\]$_DFFE_PP_} {u_register_file.access_address\[5\]$_DFFE_PP_}
    {u_register_file.access_address\[6\]$_DFFE_PP_} {u_register_file.access_address\[7\]$_DFFE_PP_}
    {u_register_file.access_address\[8\]$_DFFE_PP_} {u_register_file.access_address\[9\]$_DFFE_PP_}
    {u_register_file.access_address\[10\]$_DFFE_PP_} {u_register_file.access_address\[11\]$_DFFE_PP_}
  } {
    lappend address_flops [register $name]
  }
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address_n($bit) [pin_net [lindex $address_flops $bit] QN]
  }

  # Add the filter flop on the ungated clk_core leaf of the other capture control flops
  set filter_flop [add_cell SDFHx1_ASAP7_75t_L {u_register_file.capture_filter$_SDFFE_PN0P_} $source_flop]
  hook $filter_flop [list CLK [pin_net $source_flop CLK] SE [pin_net $source_flop SE] QN eco_bit_n D eco_bit_next]
  set filter_n [$block findNet eco_bit_n]
  puts "ECO: filter flop on clock leaf [[pin_net $source_flop CLK] getName]"

  # Stitch it into the chain right after capture_source, inside clk_core
  set chain_net [pin_net $source_flop QN]
  set next_flop ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next_flop [$iterm getInst] }
  }
  if {$next_flop eq "" || ![string match "*clk_core*" [[pin_net $next_flop CLK] getName]]} {
    puts "Error: capture_source does not hand its scan chain to a clk_core flop"
    exit 1
  }
  [$next_flop findITerm SI] disconnect
  [$next_flop findITerm SI] connect $filter_n
  [$filter_flop findITerm SI] connect $chain_net
  puts "ECO: filter flop stitched between [$source_flop getName] and [$next_flop getName]"

  # Decode the CAPTURE_CONTROL address (0x020) from the inverted address bits
  set near $read_flop
  hook [add_cell AND4x1_ASAP7_75t_L eco_filter_address_high $near] \
    [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) Y eco_address_high]
  hook [add_cell AND4x1_ASAP7_75t_L eco_filter_address_middle $near] \
    [list A $address_n(7) B $address_n(6) C $address_n(4) D $address_n(3) Y eco_address_middle]
  hook [add_cell AND3x1_ASAP7_75t_L eco_filter_address_low $near] \
    [list A $address_n(2) B $address_n(1) C $address_n(0) Y eco_address_low]
  hook [add_cell INVx1_ASAP7_75t_L eco_filter_address_bit5 $near] [list A $address_n(5) Y eco_address_bit5]
  hook [add_cell NOR2x1_ASAP7_75t_L eco_filter_write_access $near] \
    [list A [pin_net $valid_flop QN] B [pin_net $write_flop QN] Y eco_write_access]
  hook [add_cell AND5x1_ASAP7_75t_L eco_filter_write_enable $near] \
    [list A eco_address_high B eco_address_middle C eco_address_low D eco_address_bit5 E eco_write_access \
       Y eco_bit_write]

  # Load the bit on a write, and clear it in reset
  set reset [nearest_copy [$block findNet core_reset_n] $source_flop]
  puts "ECO: filter reset from [$reset getName]"
  hook [add_cell INVx1_ASAP7_75t_L eco_filter_value $source_flop] [list A $filter_n Y eco_bit]
  hook [add_cell NAND2x1_ASAP7_75t_L eco_filter_data $source_flop] \
    [list A [pin_net $data_flop QN] B eco_bit_write Y eco_bit_data]
  hook [add_cell OA211x2_ASAP7_75t_L eco_filter_next $source_flop] \
    [list A1 eco_bit A2 eco_bit_write B eco_bit_data C $reset Y eco_bit_next]

  # Read the bit back in CAPTURE_CONTROL bit 2
  # A read clears the stage when access_write is set, as the frozen read path does.
  hook [add_cell NOR2x1_ASAP7_75t_L eco_filter_read_select $near] \
    [list A $address_n(5) B $filter_n Y eco_bit_read_select]
  hook [add_cell AND5x1_ASAP7_75t_L eco_filter_read $near] \
    [list A eco_address_high B eco_address_middle C eco_address_low D eco_bit_read_select \
       E [pin_net $write_flop QN] Y eco_bit_read]
  set read_net [pin_net $read_flop D]
  [$read_flop findITerm D] disconnect
  hook [add_cell OR2x2_ASAP7_75t_L eco_filter_read_merge $read_flop] [list A $read_net B eco_bit_read Y eco_read_data_2]
  [$read_flop findITerm D] connect [$block findNet eco_read_data_2]

  # Keep a block when the filter is off, when it carries a flag, or when it first fires the trigger.
  # The gates sit on pending_valid[1], whose only function is the ring's write enable, so every
  # load but the scan path takes the kept valid: eco_pending_n = !(pending_valid[1] & keep).
  set near $pending_flop
  hook [add_cell INVx1_ASAP7_75t_L eco_filter_source $near] [list A [pin_net $source_flop QN] Y eco_source]
  hook [add_cell AOI22x1_ASAP7_75t_L eco_filter_fire $near] \
    [list A1 eco_source A2 [pin_net [lindex $fired_flops 1] QN] B1 [pin_net $source_flop QN] \
       B2 [pin_net [lindex $fired_flops 0] QN] Y eco_fire]
  hook [add_cell NAND2x1_ASAP7_75t_L eco_filter_first_fire $near] \
    [list A eco_fire B [pin_net $triggered_flop QN] Y eco_first_fire_n]
  hook [add_cell AND4x1_ASAP7_75t_L eco_filter_clean $near] \
    [list A [pin_net [lindex $flag_flops 0] QN] B [pin_net [lindex $flag_flops 1] QN] \
       C [pin_net [lindex $flag_flops 2] QN] D [pin_net [lindex $flag_flops 3] QN] Y eco_clean]
  set pending_n [pin_net $pending_flop QN]
  set moved {}
  foreach iterm [$pending_n getITerms] {
    if {[$iterm isOutputSignal] || [scan_only $iterm]} continue
    lappend moved $iterm
  }
  hook [add_cell AO31x2_ASAP7_75t_L eco_filter_keep $near] \
    [list A1 eco_bit A2 eco_clean A3 eco_first_fire_n B $pending_n Y eco_pending_n]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect [$block findNet eco_pending_n]
  }
  puts "ECO: [llength $moved] loads of [$pending_n getName] moved to the kept valid"
}


# Repair on the extracted parasitics of the input, with only buffers added
if {$step ne "edit"} {
  set_dont_touch [get_cells *]
  if {$slew_repair} { repair_design -slew_margin 10 -max_utilization 85 }
  if {$setup_repair} { repair_timing -setup -skip_last_gasp -max_utilization 85 }
  if {$hold_repair} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -max_utilization 85
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {^hold[0-9]+$} [$inst getName]]} {
      $inst rename eco_filter_${mode}_[$inst getName]
    }
  }
}

# Legalize the new cells among the locked ones
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
unset_dont_touch [get_cells *]

# Route again every net on a new or changed cell
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  if {![dict exists $before $name]} { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "ECO: $added cells added in the $step pass, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Take the clock trees' non-default rules off while routing, and put them back after.
# With them on, the router checks the untouched clock roots' wider spacing to the rails again, reports
# markers across the die that the first route had left legal, and stops on pin access far from the change
# (DRT-1231).
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $reports/capture_filter_${step}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "ECO: [dict size $rules] clock nets keep their non-default rules"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout, then extract it
write_db $output.odb
write_def $output.def
write_verilog $output.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach corner $corners {
  read_spef -corner $corner $output.spef
}
report_corners "After the $step pass ($mode mode)" $corners
