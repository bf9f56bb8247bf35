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

# Ports other than clocks and supplies whose net reaches anything but a buffer
proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property [get_property $clock sources] full_name]
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# Buffer every port that needs one. buffer_ports leaves out inputs held by case analysis, which
# get a buffer of their own beside the pin.
proc buffer_bare_ports {prefix} {
  set block [ord::get_db_block]
  set bare [bare_ports]
  puts "Ports: [llength $bare] without a buffer"
  if {[llength $bare] == 0} return
  buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
  foreach name [bare_ports] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} continue
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name ${prefix}_$name \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
  puts "Ports: [llength [bare_ports]] without a buffer after buffering"
}
