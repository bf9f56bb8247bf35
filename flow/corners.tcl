# Corners for the clock tree and routing stages

# Liberty lists by corner; the macros have one typical view, which serves every corner
proc corner_libs {corner} {
  set cells [dict get {ss CELL_LIBS tt CELL_LIBS_TT ff CELL_LIBS_FF} $corner]
  return [concat $::env($cells) $::env(MACRO_LIBS)]
}

# Read the views of the named corners, the standard cells first
proc read_corners {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a checkpoint at the named corners with the functional constraints. After the tree the SDC
# propagates every clock and refers the port budgets to the registers' mean clock arrival.
proc read_stage {name corners {tree_built 1}} {
  read_corners $corners
  read_db $::build/$name
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

# Worst setup and hold slack per corner, and the total negative setup slack
proc report_corners {title corners} {
  puts "$title"
  foreach corner $corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "  %-3s setup WNS %8.1f ps   hold WNS %8.1f ps" $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  }
  report_tns -digits 1
}
