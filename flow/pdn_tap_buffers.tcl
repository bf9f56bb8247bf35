# M8 straps across the tap buffers

# The core grid's M8 straps stop at every macro, so a tap buffer on the south edge draws its current
# down the two or three M9 straps of each net that cross it, which left its supply pins with the
# block's worst drop. Each strap line that a tap buffer interrupts is carried across it where no
# via stack of the buffer's M4 supply pins lies within reach, and is joined to every M9 strap of its
# net that crosses it, with the via that pdngen made for the other strap crossings. A stack's M8 pad
# covers its M4 pin (0.096 um high), so a line is carried only where every pin row's center stands at
# least the strap's half width, the pad's half height and the M8 spacing away.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set strap_height [expr {round($::env(PDN_M8_WIDTH) * $dbu)}]
set clearance [expr {round(($::env(PDN_M8_WIDTH) / 2 + 0.048 + 0.040) * $dbu)}]
set overlap [expr {round(0.1 * $dbu)}]
set m8 [$tech findLayer M8]
set core [$block getCoreArea]
set carried 0
set joined 0
set lines [dict create]
set strap_xs [dict create]
set strap_via [dict create]

# Collect each net's M8 strap segments, M9 strap centers and strap via
foreach net_name {VDD VSS} {
  dict set lines $net_name {}
  dict set strap_xs $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via8_9_* [$via getName]] && [$box getDY] == $strap_height} {
          dict set strap_via $net_name $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9" && [$box getDY] > [$box getDX]} {
        dict lappend strap_xs $net_name [list [$box xMin] [$box xMax]]
      }
      if {$layer eq "M8" && [$box getDY] == $strap_height && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
        dict lappend lines $net_name [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $swire]
      }
    }
  }
  dict set strap_xs $net_name [lsort -unique [dict get $strap_xs $net_name]]
  if {![dict exists $strap_via $net_name]} {
    puts "Error: no M8 to M9 strap via on $net_name"
    exit 1
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]

  # Find the centers of the buffer's M4 supply pin rows
  set pin_ys {}
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} continue
        lappend pin_ys [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
      }
    }
  }

  foreach net_name {VDD VSS} {
    # Group the strap segments by line and find the gap over this buffer
    set segments [dict create]
    foreach line [dict get $lines $net_name] {
      lassign $line y0 y1 sx0 sx1 swire
      dict lappend segments "$y0 $y1" [list $sx0 $sx1 $swire]
    }
    dict for {span pieces} $segments {
      lassign $span y0 y1
      if {$y0 < [$box yMin] || $y1 > [$box yMax]} continue
      set west ""
      set east ""
      foreach piece $pieces {
        lassign $piece sx0 sx1 swire
        if {$sx1 <= $x0 && ($west eq "" || $sx1 > [lindex $west 1])} { set west $piece }
        if {$sx0 >= $x1 && ($east eq "" || $sx0 < [lindex $east 0])} { set east $piece }
      }
      if {$west eq "" || $east eq ""} continue
      set center [expr {($y0 + $y1) / 2}]
      set clear 1
      foreach y $pin_ys {
        if {abs($y - $center) < $clearance} { set clear 0 }
      }
      if {!$clear} continue

      # Carry the line across, overlapping both neighbours, and join it to the M9 straps above
      set swire [lindex $west 2]
      odb::dbSBox_create $swire $m8 [expr {[lindex $west 1] - $overlap}] $y0 [expr {[lindex $east 0] + $overlap}] $y1 STRIPE
      incr carried
      foreach strap [dict get $strap_xs $net_name] {
        lassign $strap mx0 mx1
        if {$mx0 < [lindex $west 1] || $mx1 > [lindex $east 0]} continue
        odb::dbSBox_create $swire [dict get $strap_via $net_name] [expr {($mx0 + $mx1) / 2}] $center STRIPE
        incr joined
      }
    }
  }
}
puts "Power grid: $carried M8 strap lines carried across the tap buffers, $joined joined to M9 straps"

# Remove M8 to M9 vias narrower than their cut
# Where a strap ends at a macro edge under an M9 strap, pdngen still makes a via on the sliver of
# overlap, with an enclosure narrower than the V8 cut, so the cut stands outside M8 or M9
# (V8.AUX.1). Such a via joins nothing that the strap's other vias do not, and it is taken out.
set cut [[$tech findLayer V8] getWidth]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![regexp {^via8_9_([0-9]+)_([0-9]+)_} [$via getName] -> width height]} continue
      if {$width < $cut || $height < $cut} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Power grid: $removed M8 to M9 vias narrower than their cut removed"
