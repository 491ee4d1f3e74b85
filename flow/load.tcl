source flow/settings.tcl
set_thread_count $threads
set build $::env(DB_DIR)
set reports $::env(REPORT_DIR)
file mkdir $reports

proc stage_fail {message} {
  puts stderr "stage check failed: $message"
  exit 1
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc load_libraries {} {
  foreach lib $::slow_libs { read_liberty $lib }
  source $::rc_script
}

# A query in the constraints that finds nothing is recorded here, and the stage stops on it.
proc read_constraints {file} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::unguarded_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unguarded_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
      return $found
    }]
  }
  read_sdc $file
  foreach query $queries {
    rename $query {}
    rename ::unguarded_$query $query
  }
  if {[llength $::unmatched]} {
    stage_fail "constraints in $file match nothing: [join $::unmatched {; }]"
  }
}
