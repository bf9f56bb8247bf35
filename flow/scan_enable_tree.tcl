# scan_en buffer tree

# Split a list of {pin x y} into parts of at most max pins, cutting the longer side of their box at
# the share of parts that each half gets
proc split_loads {loads max} {
  set count [llength $loads]
  set parts [expr {($count + $max - 1) / $max}]
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $max] \
    [split_loads [lrange $sorted $cut end] $max]]
}

set block [ord::get_db_block]
set root [[$block findBTerm scan_en] getNet]

# Take out the buffers that the placer's timing repair put on scan_en. It buffers a net along its
# Steiner tree, which chained them in series across the strip (37 levels in release 1.4's first layout).
set removed 0
while 1 {
  set buffers {}
  foreach iterm [$root getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] == 0} break
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_en tree: $removed placement buffers removed, [llength [$root getITerms]] loads"
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set half_width [expr {[$master getWidth] / 2}]
set half_height [expr {[$master getHeight] / 2}]

# Give each cluster of loads a buffer at its centre, from the scan flops up, until the port drives
# no more than one branch's fanout
set level 0
set max $::env(SCAN_ENABLE_LEAF_FANOUT)
while 1 {
  set loads {}
  foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] <= $::env(SCAN_ENABLE_BRANCH_FANOUT)} break
  incr level
  set index 0
  foreach cluster [split_loads $loads $max] {
    # Name each buffer apart from the net it drives, since a Verilog netlist can't hold a cell and a net of one name
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    set x [tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]]
    set y [tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]]
    $buffer setLocation [expr {$x / [llength $cluster] - $half_width}] [expr {$y / [llength $cluster] - $half_height}]
    $buffer setPlacementStatus PLACED
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    incr index
  }
  puts "scan_en tree: level $level has $index buffers"
  set max $::env(SCAN_ENABLE_BRANCH_FANOUT)
}
puts "scan_en tree: $level levels, the port drives [llength $loads] loads"
