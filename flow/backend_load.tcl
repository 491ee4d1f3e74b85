source flow/load.tcl

set stage_reports $::env(STAGE_REPORT_DIR)
file mkdir $stage_reports
set corners {slow fast}

# Both corners are loaded in one session, so that setup is repaired at the slow one and hold at
# the fast one. The corner names must be given before any library is read.
proc load_corners {} {
  define_corners {*}$::corners
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  source $::rc_script
}

# clock arrival at a sink: the middle of its early and late rising edges, so that the derates cancel
proc sink_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}
}

# arrivals of clk at every register and macro clock pin: {pin_name arrival} in ns
proc clock_arrivals {clock corner} {
  worst_slack -max -corner $corner
  worst_slack -min -corner $corner
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [sink_arrival $pin $clock $corner]
    if {$arrival ne ""} { lappend found [get_full_name $pin] $arrival }
  }
  return $found
}

# insertion delay and skew of each clock at each corner, macros included
proc clock_summary {file label corner} {
  foreach clock {clk ring_clk} {
    if {1} {
      set arrivals [dict values [clock_arrivals $clock $corner]]
      if {![llength $arrivals]} { stage_fail "no propagated arrival of $clock at the $corner corner" }
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      puts $file [format "%s: %s at %s, %d sinks: insertion delay %.3f ns, earliest %.3f ns, skew %.3f ns" \
        $label $clock $corner [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]
    }
  }
}

# setup at the slow corner, hold at both
proc timing_summary {file label} {
  puts $file [format "%s: setup WNS %.3f ns, TNS %.3f ns (slow); hold WNS %.3f ns (fast), %.3f ns (slow)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
