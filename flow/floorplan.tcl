# Floorplan

source flow/common.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_views
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Swap every plain flop for its scan twin. SE goes to scan_en now, SI is stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  set scan_master [[ord::get_db] findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} continue
    set name [$inst getName]
    $inst rename "${name}__plain"
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
}
puts "Scan flops: $swapped swapped"

# Give every tie load its own tie cell
foreach tie [list $::env(SYNTH_TIE_LOW) $::env(SYNTH_TIE_HIGH)] {
  lassign $tie cell pin
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$pin
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die at its aspect ratio and the core at the utilization, on whole rows and sites.
# place_macro puts macro pins on the M4 tracks (0.048 um pitch), so the core height is a multiple of
# 2.16 um (8 rows, 45 tracks) and so is the north and south margin, since rows start on the site grid:
# macros then sit on track and flush with both core edges. The lowest such core height whose die
# leaves at least the margin east and west of the core is taken, and the rest of the die's width goes
# to equal east and west margins.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set row_group [expr {8 * $row_height}]
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set groups [expr {int(sqrt($core_area / $::env(DIE_ASPECT)) / $row_group)}]
while 1 {
  set core_height [expr {$row_group * $groups}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
  set die_height [expr {$core_height + 2 * $margin}]
  set side_margin [expr {$site_width * floor(($::env(DIE_ASPECT) * $die_height - $core_width) / 2 / $site_width)}]
  if {$side_margin >= $margin} break
  incr groups
}
set die_width [expr {$core_width + 2 * $side_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

# Hold a released outline where one is given, so that macros and pins keep their places
if {$::env(HELD_OUTLINE) ne ""} {
  lassign $::env(HELD_OUTLINE) die_width die_height side_margin margin core_width core_height
  puts [format "Outline: held at core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
}

set core_lx $side_margin
set core_ly $margin
set core_ux [expr {$side_margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Region widths give every region the same density of standard cells over the rows that its macros
# leave free. A unit's synthesized area holds the macros inside it, so they are taken out of its
# cells and counted once, by instance. Units not listed (synchronizers, clock gates, top-level glue)
# spread over every region alike.
set region_units {
  west    {host_interface register_file tap_counters capture_ring capture_ram}
  output  {descrambler block_decoder trigger_unit}
  decoder {key_equation chien_search decoder_control payload_packer store_ram}
  taps    {tap_reader syndrome_unit tap_receiver tap_buffer}
}
set unit_region {}
dict for {region types} $region_units {
  dict set region_cells $region 0.0
  dict set region_macro_area $region 0.0
  foreach type $types {
    dict set unit_region $type $region
  }
}
set units [open $build/reports/synth_units.txt]
gets $units
while {[gets $units line] >= 0} {
  lassign $line instance type cells area
  dict set instance_type $instance $type
  if {[dict exists $unit_region $type]} {
    dict set region_cells [dict get $unit_region $type] \
      [expr {[dict get $region_cells [dict get $unit_region $type]] + $area}]
  }
}
close $units
foreach inst [macro_instances] {
  set name [string map {\\ {}} [$inst getName]]
  set type ""
  dict for {instance unit} $instance_type {
    if {[string first "$instance." $name] == 0 && [dict exists $unit_region $unit]} {
      set type $unit
    }
  }
  if {$type eq ""} {
    error "macro $name belongs to no region"
  }
  set region [dict get $unit_region $type]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict set region_cells $region [expr {[dict get $region_cells $region] - $area}]
  dict set region_macro_area $region [expr {[dict get $region_macro_area $region] + $area}]
  dict lappend region_macros $region $inst
}
set listed_cells [tcl::mathop::+ {*}[dict values $region_cells]]
set density [expr {$listed_cells / ($core_width * $core_height - $macro_area)}]
set x $core_lx
set report [open $build/reports/floorplan_regions.txt w]
puts $report [format "%-8s %10s %10s %8s %8s %8s" region cells_um2 macros_um2 x_um width_um density]
dict for {region cells} $region_cells {
  set macros [dict get $region_macro_area $region]
  set width [expr {($cells / $density + $macros) / $core_height}]
  dict set region_x $region $x
  dict set region_width $region $width
  puts $report [format "%-8s %10.1f %10.1f %8.2f %8.2f %8.3f" $region $cells $macros $x $width \
    [expr {$cells / ($width * $core_height - $macros)}]]
  set x [expr {$x + $width}]
}
close $report
puts [read [open $build/reports/floorplan_regions.txt]]
if {$::env(HELD_REGIONS) ne ""} {
  dict for {region edges} $::env(HELD_REGIONS) {
    lassign $edges x width
    dict set region_x $region $x
    dict set region_width $region $width
    puts [format "Region %s held at x %.4f um, width %.4f um, density %.3f" $region $x $width \
      [expr {[dict get $region_cells $region] / ($width * $core_height - [dict get $region_macro_area $region])}]]
  }
}

# Place macros flush with the core edge. Each pin edge faces its logic across a channel.
set channel $::env(MACRO_CHANNEL)
proc place_at {inst x y orientation} {
  set pitch 0.054
  set x [expr {$pitch * round($x / $pitch)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Capture RAMs: north edge at the east end of the west region, pins facing east (mirrored)
set east [dict get $region_x output]
foreach inst [lreverse [by_name [dict get $region_macros west]]] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set x [expr {$east - $channel - $width}]
  place_at $inst $x [expr {$core_uy - [$master getHeight] / 1000.0}] MY
  set east $x
}

# Tap buffers: south edge of the taps region, tap 0 westmost. The tap reader, which reads all four,
# sits over the middle of the group, so the westmost buffer faces east (mirrored) and the others face
# west, each into its own 8 um channel. Taps 0 and 1 share a 16 um channel.
set buffers [by_name [dict get $region_macros taps]]
set pitch [expr {$channel + [[[lindex $buffers 0] getMaster] getWidth] / 1000.0}]
set x [expr {min([dict get $region_x taps], $core_ux - [llength $buffers] * $pitch)}]
set tap_span {}
foreach inst $buffers {
  if {$inst eq [lindex $buffers 0]} {
    place_at $inst $x $core_ly MY
  } else {
    place_at $inst [expr {$x + $channel}] $core_ly R0
  }
  lappend tap_span [list $x [expr {$x + $pitch}]]
  set x [expr {$x + $pitch}]
}

# Fence each tap's receiver, reset synchronizer and buffer clock gates for global placement to the rows
# beside and above its buffer, in its span and as high as holds them at the design's density, and the
# tap reader to the rows above the receivers, across the four spans. Without the fences the placer pulls
# the tap reader east of the buffers, and the logic of the middle buffers follows it, away from the
# buffer's pins. The syndrome unit takes the rest of the taps region, east of the spans. Left open, that
# strip filled with Chien search and syndrome cells whose clock gates also drive registers 150 um west,
# and clk_core's skew reached 120 ps. The fences then cover the whole taps region, and the placer keeps
# every other cell out of them, so a tap's own cells must be in its fence. Global placement releases
# the fences.
proc fence {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap edge $box {expr {round($edge * 1000)}}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
  puts [format "Region %s: x %.2f to %.2f um, y %.2f to %.2f um, %d cells of %.1f um2" $name {*}[lmap i {0 2 1 3} {lindex $box $i}] \
    [llength $members] $area]
}
proc unit_cells {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}
set reader_floor $core_ly
foreach span $tap_span buffer $buffers tap {0 1 2 3} {
  lassign $span west east
  set members [lsearch -all -inline -not [lmap inst [unit_cells "g_tap\[$tap\]."] {
    expr {[[$inst getMaster] isBlock] ? "" : $inst}
  }] ""]
  set area [tcl::mathop::+ {*}[lmap inst $members {expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}}]]
  set macro_area [expr {[[$buffer getMaster] getWidth] * [[$buffer getMaster] getHeight] / 1e6}]
  set top [expr {$core_ly + ($area / $density + $macro_area) / ($east - $west)}]
  set top [expr {$row_height * ceil($top / $row_height)}]
  fence receiver_$tap [list $west $core_ly $east $top] $members
  set reader_floor [expr {max($reader_floor, $top)}]
}
fence tap_reader [list [lindex $tap_span 0 0] $reader_floor [lindex $tap_span end 1] $core_uy] [unit_cells "u_tap_reader."]
fence syndrome_unit [list [lindex $tap_span end 1] $core_ly $core_ux $core_uy] [unit_cells "u_syndrome_unit."]

# Store RAMs: north edge at the east end of the decoder region, pins facing east (mirrored) to the
# tap reader, which owns both store ports. Their channels end at the placed west edge of tap 0, since
# the RAMs and the tap buffers both reach the middle rows, and each RAM is snapped west onto the grid so
# that rounding never narrows a channel.
set east [expr {min([dict get $region_x taps], [[[lindex $buffers 0] getBBox] xMin] / 1000.0)}]
foreach inst [lreverse [by_name [dict get $region_macros decoder]]] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set x [expr {0.054 * floor(($east - $channel - $width) / 0.054 + 1e-6)}]
  place_at $inst $x [expr {$core_uy - [$master getHeight] / 1000.0}] MY
  set east $x
}

# Port names of a group, for pin constraints
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Clocks enter at the middle of the north edge
set middle [expr {($core_lx + $core_ux) / 2}]
set_io_pin_constraint -pin_names [port_names {clk_core clk_half}] \
  -region top:[expr {$middle - 2}]-[expr {$middle + 2}]

# Block output, out_ready and trigger on the north edge over the output region
# The 75 pins need at least 30 um of edge at a 0.4 um spacing.
set output_middle [expr {[dict get $region_x output] + [dict get $region_width output] / 2}]
set output_width [expr {max([dict get $region_width output], 30.0)}]
set_io_pin_constraint -pin_names [port_names {out_valid out_block[*] out_tap[*] out_flags[*] out_ready trig_out[*]}] \
  -region top:[expr {$output_middle - $output_width / 2}]-[expr {$output_middle + $output_width / 2}]

# Each tap on the south edge under its own buffer, tap 0 westmost
foreach span $tap_span tap {0 1 2 3} {
  lassign $span west east
  set_io_pin_constraint -pin_names [port_names "rx_clk$tap tap${tap}_rst_n tap${tap}_valid tap${tap}_sym0[*] tap${tap}_sym1[*]"] \
    -region bottom:$west-$east
}

# Register port, resets and scan inputs on the west edge, scan outputs on the east edge
set_io_pin_constraint -pin_names [port_names {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]
  core_rst_n half_rst_n scan_en test_mode scan_in[*]}] -region left:*
set_io_pin_constraint -pin_names [port_names {scan_out[*]}] -region right:*
if {$::env(HELD_PINS) eq ""} {
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
  source $::env(HELD_PINS)
  puts "Pins: held at the places in $::env(HELD_PINS)"
}

# Insert well taps. Rows beside a macro keep their own taps, and short rows are not dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 0

# Report and save
puts [format "Utilization: %.1f%% of the core" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_design_area
write_db $build/2_floorplan.odb
