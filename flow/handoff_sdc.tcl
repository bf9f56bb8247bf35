# Stand-alone constraints

source flow/common.tcl
source flow/corners.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set design $::env(DESIGN)
set source_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set output $build/views/${design}_${mode}_$corner.sdc

# Read the layout and the flow's constraints as the timing report does
read_corners [list $corner]
read_db $build/7_eco.odb
read_spef $build/7_eco.spef
set ::clock_tree_built 1
read_sdc $source_sdc

# Keep the tool's own dump of what was read, which the check compares
file mkdir $build/objects/sdc
write_sdc -no_timestamp -digits 4 $build/objects/sdc/${mode}_${corner}_flow.sdc

# Turn a value into SDC words, with each run of objects of one type as one query by name
set object_queries {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets}
proc sdc_words {value} {
  set words {}
  set query ""
  foreach item $value {
    set next ""
    if {[sta::is_object $item]} {
      set type [sta::object_type $item]
      if {![dict exists $::object_queries $type]} {
        error "no SDC query for a $type object"
      }
      set next [dict get $::object_queries $type]
    }
    if {$query ne "" && $next ne $query} {
      lappend words "\[$query {[join $names]}\]"
    }
    if {$next eq ""} {
      lappend words $item
    } else {
      set name [expr {$type eq "Clock" ? [$item name] : [sta::get_full_name $item]}]
      if {$next eq $query} {
        lappend names $name
      } else {
        set names [list $name]
      }
    }
    set query $next
  }
  if {$query ne ""} {
    lappend words "\[$query {[join $names]}\]"
  }
  return [join $words]
}

# SDC commands and object queries that may stay in the output
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_clock_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_case_analysis set_timing_derate set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_sense group_path}
set sdc_queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks
  all_registers}

# Resolve one block of the source file into plain SDC lines. Comments are copied, 'source' is
# dropped, 'set' is evaluated in a scope of its own and 'if' is decided in the session.
namespace eval ::resolved {}
proc resolve_block {text} {
  global sdc_commands sdc_queries
  set lines {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line
    if {![info complete "$command\n"]} {
      append command "\n"
      continue
    }
    set line [string trim $command]
    set command ""
    if {$line eq "" || [string index $line 0] eq "#"} {
      lappend lines $line
      continue
    }
    regexp {^(\S+)} $line -> verb
    if {$verb eq "source"} continue
    if {$verb eq "set"} {
      if {![regexp {^set\s+(\w+)\s+(.+)$} $line -> name expression]} {
        error "unparsed assignment: $line"
      }
      if {[regexp {^\[(\w+)\s.*\]$} $expression -> query] && $query in $sdc_queries
          && [llength [regexp -all -inline {\[[A-Za-z_]} $expression]] == 1 && [string first "\$" $expression] < 0} {
        set ::resolved::text($name) $expression
      } else {
        namespace eval ::resolved [list variable $name]
        set ::resolved::text($name) [sdc_words [namespace eval ::resolved $line]]
      }
      continue
    }
    if {$verb eq "if"} {
      if {[llength $line] != 3} {
        error "unresolved branch: $line"
      }
      if {[namespace eval ::resolved [list expr [lindex $line 1]]]} {
        lappend lines {*}[resolve_block [string trim [lindex $line 2] "\n"]]
      }
      continue
    }
    if {$verb ni $sdc_commands} {
      error "not a plain SDC command: $line"
    }
    foreach {match query} [regexp -all -inline {\[([A-Za-z_]\w*)} $line] {
      if {$query ni $sdc_queries} {
        error "not a plain SDC query: $query in $line"
      }
    }
    # Substitute every variable, and refuse any other dollar sign
    set plain ""
    set rest $line
    while {[regexp -indices {(\{\*\})?\$(\w+)} $rest whole expand name]} {
      set name [string range $rest {*}$name]
      if {![info exists ::resolved::text($name)]} {
        error "unresolved variable \$$name in $line"
      }
      append plain [string range $rest 0 [expr {[lindex $whole 0] - 1}]] $::resolved::text($name)
      set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    }
    if {[string first "\$" $rest] >= 0} {
      error "unresolved substitution in $line"
    }
    lappend lines "$plain$rest"
  }
  return $lines
}

# Read the source, keep its title and replace its header
set file [open $source_sdc]
set source_lines [split [string trimright [read $file]] "\n"]
close $file
set title [lindex $source_lines 0]
set body [lrange $source_lines 1 end]
while {[string index [lindex $body 0] 0] eq "#"} {
  set body [lrange $body 1 end]
}
set lines [resolve_block [join $body "\n"]]

# Write the stand-alone file
set corner_name [string toupper $corner]
set file [open $output w]
puts $file "$title, $corner_name corner, stand-alone"
puts $file "# Generated by flow/handoff_sdc.tcl from $source_sdc on the ECO layout."
puts $file "# Every value is resolved, and the file needs no script of the flow."
puts $file "# The port delays refer to the clock pin of the register whose clock arrival is nearest the mean"
puts $file "# at the $corner_name corner, so each corner has a file of its own."
puts $file "# The driving cells stay in, because the block was signed off with them. The timing models were"
puts $file "# written from a copy without them, to keep the driver out of every arc."
puts $file ""
puts $file "# Units of the ASAP7 Liberty files"
puts $file "set_units -time ps -capacitance fF"
puts $file [join $lines "\n"]
close $file
puts "Constraints: wrote $output ([llength $lines] lines from $source_sdc)"
