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

# Extraction for timing. By default the platform's rules and the cut resistances in the database,
# nominal at every corner. With kit_parasitics (a derivative's setting) as sign-off extracts: the
# kit's rules with the kit's cut resistances (set by flow/kit_rc.tcl), one nominal extraction, and
# each loaded corner read back with its capacitance scaled as sign-off scales it.
set kit_corner_scales {slow 1.12 typ 1.0 fast 0.88}
proc extract_for_timing {} {
  if {!$::kit_parasitics} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    return
  }
  set folder $::build/kit_spef
  file mkdir $folder
  extract_parasitics -ext_model_file $::kit_rc_rules
  write_spef $folder/nominal.spef
  set corners [lmap corner [sta::corners] { $corner name }]
  set scales [lmap corner $corners {
    if {![dict exists $::kit_corner_scales $corner]} { stage_fail "no capacitance scale for the corner $corner" }
    string cat $corner = [dict get $::kit_corner_scales $corner]
  }]
  exec python3 scripts/spef_scale.py $folder/nominal.spef {*}[concat {*}[lmap item $scales { list --corner $item }]] \
    --out-dir $folder --name extracted
  foreach corner $corners { read_spef -corner $corner $folder/extracted_$corner.spef }
}

# hold repair with delay cells alone
proc repair_hold {margin} {
  set_dont_use {sg13g2_buf_* sg13g2_inv_*}
  repair_timing -hold -hold_margin $margin
  unset_dont_use {sg13g2_buf_* sg13g2_inv_*}
  set_dont_use $::layout_dont_use
}

# markers in a report of the router's checker
proc marker_count {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $handle
  return $count
}

# clock arrival at a sink: the middle of its early and late rising edges, so that the derates cancel;
# the path search of a session with two corners holds the first one's alone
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

# arrivals of a clock at every register and macro clock pin, in ns
proc clock_arrivals {clock corner} {
  worst_slack -max -corner $corner
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [sink_arrival $pin $clock $corner]
    if {$arrival ne ""} { dict set found $pin $arrival }
  }
  return $found
}

# insertion delay and skew of each clock, macros included
proc clock_summary {file label corner} {
  foreach clock {clk ring_clk} {
    set arrivals [dict values [clock_arrivals $clock $corner]]
    if {![llength $arrivals]} { stage_fail "no propagated arrival of $clock at the $corner corner" }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts $file [format "%s: %s at %s, %d sinks: insertion delay %.3f ns, earliest %.3f ns, skew %.3f ns" \
      $label $clock $corner [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]
  }
}

# setup at the slow corner, hold at both
proc timing_summary {file label} {
  puts $file [format "%s: setup WNS %.3f ns, TNS %.3f ns (slow); hold WNS %.3f ns (fast), %.3f ns (slow)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

# clock pins of the flops that a net reaches, through repair buffers
proc flops_behind {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend found [sta::db_to_sta_pin [$inst findITerm CLK]]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [concat $found [flops_behind [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

# clock pins of the flops that capture a macro's outputs
proc macro_capture_pins {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set found [concat $found [flops_behind [$output getNet]]]
    }
  }
  return $found
}
