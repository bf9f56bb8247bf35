# Power grid

source flow/common.tcl
read_views
read_db $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails joined to M9 straps by single-cut via stacks; the M9 straps
# are the block pins and run on to the die edge, across the rings.
#
# The workload draws about 52 mW, 74 mA a net, half of it in the eight macros. A single-cut stack
# from M2 to M9 is about 80 ohm, so the stacks stand wherever a rail crosses a strap of its net, 1.5 um
# apart at most along each rail. M9 straps of 0.96 um at 3 um a net leave 0.54 um between straps,
# above the 0.5 um that the technology LEF asks between M9 wires of 0.5 to 1 um, and a wider strap
# would need 1 um. A macro supply stripe on M4 (about 5 ohm/um) then reaches a stack within 1.5 um
# of any point.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4}] -spacing [expr {$::env(PDN_M9_PITCH) / 2 - $::env(PDN_M9_WIDTH)}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# M8 straps and the rings in a grid of their own
# M8 runs parallel to the rails, so pdngen stops (PDN-0179) when M8 shares a grid with them. A grid
# without followpins takes the straps instead. It does not see the rails' via stacks, so each strap
# is centered on a rail of its own net and is narrower than the 0.54 um between the two rails of the
# other net around it, which keeps those stacks' M8 pads clear of the strap. Half the pitch is an odd
# number of rows, so VDD and VSS straps alternate on their own rails. The M8 straps carry the current
# east and west between the M9 straps. They stop at every macro, so the rings in the die margin feed
# the M9 straps over the macros on the core edge from their outer ends as well. The rail's stack
# already has a V8 cut at the center of every M8 and M9 crossing, so the straps take one cut there
# too, on the same spot. An array of cuts around it would stand 60 nm from the stack's cut, under the
# V8 spacing rule.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid straps -layers {M8 M9} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid straps -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset $::env(PDN_M8_OFFSET) -spacing [expr {$::env(PDN_M8_PITCH) / 2 - $::env(PDN_M8_WIDTH)}] \
  -extend_to_core_ring
add_pdn_connect -grid straps -layers {M8 M9} -max_rows 1 -max_columns 1

# Macro grid: the M4 supply pins reach the M9 straps by via stacks
# The halo is zero, so that the core grid's rails run up to the macro and the rings pass under it.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1

# Build the grid. Its connectivity is checked once the cells are placed.
pdngen

# Move each strap cut onto the stack's cut at its crossing
# pdngen centers some stacks 2 to 7 nm off the M9 strap's center line, where the two cuts would
# overlap without coinciding. The strap's via is made again on the stack's center.
set strap_height [expr {round($::env(PDN_M8_WIDTH) * 1000)}]
set moved 0
foreach net_name {VDD VSS} {
  set straps {}
  set stacks [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via8_9_* [$via getName]]} continue
      if {[$box getDY] == $strap_height} {
        lappend straps [list $box $swire $via]
      } else {
        lassign [$box getViaXY] x y
        dict lappend stacks $y $x
      }
    }
  }
  foreach strap $straps {
    lassign $strap box swire via
    lassign [$box getViaXY] strap_x strap_y
    if {![dict exists $stacks $strap_y] || $strap_x in [dict get $stacks $strap_y]} continue
    foreach x [dict get $stacks $strap_y] {
      if {$x <= [$box xMin] || $x >= [$box xMax]} continue
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via $x $strap_y $type
      incr moved
      break
    }
  }
}
puts "Power grid: $moved M8 to M9 strap cuts moved onto their stack's cut"

# Close the inner ring below and above the macros on the core edge
# pdngen leaves the inner ring open between the two straps of its net on either side of such a macro.
# Each gap is filled on M8 and joined to the M9 straps of its net that cross it, with the via that
# pdngen made for the rest of the ring.
set core [[ord::get_db_block] getCoreArea]
set ring_height [expr {round($::env(PDN_RING_WIDTH) * 1000)}]
set joined 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set rows [dict create]
  set ring_via ""
  set strap_xs {}
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getBlockVia]
        if {($y < [$core yMin] || $y > [$core yMax]) && $via ne "NULL" && [string match via8_9_* [$via getName]]} {
          set ring_via $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend strap_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {$layer ne "M8" || [$box getDY] != $ring_height} continue
      if {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} continue
      dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }
  if {$ring_via eq ""} {
    puts "Error: no M8 to M9 via on the $net_name ring"
    exit 1
  }
  set strap_xs [lsort -unique -integer $strap_xs]
  dict for {span segments} $rows {
    lassign $span y0 y1
    set segments [lsort -integer -index 0 $segments]
    for {set index 1} {$index < [llength $segments]} {incr index} {
      set gap_start [lindex $segments [expr {$index - 1}] 1]
      set gap_end [lindex $segments $index 0]
      if {$gap_end <= $gap_start} continue
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $gap_start $y0 $gap_end $y1 STRIPE
      foreach x $strap_xs {
        if {$x <= $gap_start || $x >= $gap_end} continue
        odb::dbSBox_create $swire $ring_via $x [expr {($y0 + $y1) / 2}] STRIPE
        incr joined
      }
    }
  }
}
puts "Power grid: $joined M9 straps joined to the ring gaps"

source flow/pdn_tap_buffers.tcl
write_db $build/3_pdn.odb
