# Shared set-up for the OpenROAD stages

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Read the slow corner views; the standard cells first, so that ps and fF are the session's units
proc read_views {} {
  suppress_message STA 1212
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read a checkpoint with its views and the functional constraints
proc read_checkpoint {name} {
  read_views
  read_db $::build/$name
  read_sdc $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

# Bar cells from repair, but free the HB delay cells for hold repair
proc set_repair_cells {} {
  set_dont_use $::env(REPAIR_DONT_USE)
  unset_dont_use [get_lib_cells HB*]
}

# Masters of block class, found by query
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
