set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set failures {}

# sign-off's capacitance at each corner, against typical
set cap_scales {slow 1.12 typ 1.0 fast 0.88}
set tolerance 0.01
set unit_picofarads {PF 1.0 FF 1e-3}

# Every corner's values are written in picofarads under C_UNIT 1 PF, so that a reader that takes the
# unit as one, or knows only the usual units, reads each corner's own capacitance. The values
# themselves are compared: the totals, and every net's value, at the ratio of sign-off's scales.
set net_tolerance 0.001
set net_floor 1e-6
set totals {}
set values {}
foreach corner $corners {
  set name pdc_slice_$corner.spef
  if {![dict exists $cap_scales $corner]} {
    lappend failures "no capacitance scale for corner $corner"
    continue
  }
  if {![file exists $views/$name]} {
    lappend failures "$name missing"
    continue
  }
  set file [open $views/$name]
  set unit ""
  set nets 0
  set total 0.0
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      if {![regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> cap] || ![string is double -strict $cap]} {
        lappend failures "$name: unreadable net line: $line"
        break
      }
      set total [expr {$total + $cap}]
      regexp {^\*D_NET\s+(\S+)} $line -> net
      dict set values $corner $net $cap
      incr nets
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value prefix]} {
      set prefix [string toupper $prefix]
      if {![string is double -strict $value] || ![dict exists $unit_picofarads $prefix]} {
        lappend failures "$name: unknown C_UNIT $value $prefix"
        break
      }
      set unit [expr {$value * [dict get $unit_picofarads $prefix]}]
      if {$value != 1.0 || $prefix ne "PF"} {
        lappend failures "$name: C_UNIT $value $prefix, where each corner's values must stand under C_UNIT 1 PF"
      }
    }
  }
  close $file
  if {$unit eq "" || $nets == 0} {
    lappend failures "$name has no C_UNIT or no net"
    continue
  }
  dict set totals $corner [expr {$total * $unit}]
  puts [format "%-22s %6d nets  C_UNIT %.4g pF  total %10.3f pF" $name $nets $unit [dict get $totals $corner]]
}

# each pair at the ratio of its scales
set checked [dict keys $totals]
foreach first $checked {
  foreach second [lrange $checked [expr {[lsearch -exact $checked $first] + 1}] end] {
    set ratio [expr {[dict get $totals $first] / [dict get $totals $second]}]
    set expected [expr {[dict get $cap_scales $first] / [dict get $cap_scales $second]}]
    set verdict pass
    if {abs($ratio / $expected - 1.0) > $tolerance} {
      set verdict FAIL
      lappend failures "pdc_slice_$first.spef against pdc_slice_$second.spef: capacitance ratio [format %.4f $ratio], sign-off's [format %.4f $expected]"
    }
    puts [format "%-4s / %-4s ratio %.4f  expected %.4f  %s" $first $second $ratio $expected $verdict]
    # net by net
    set compared 0
    set off 0
    set example ""
    dict for {net cap} [dict get $values $first] {
      if {![dict exists $values $second $net]} {
        incr off
        if {$example eq ""} { set example "$net missing from pdc_slice_$second.spef" }
        continue
      }
      set other [dict get $values $second $net]
      if {$cap < $net_floor && $other < $net_floor} continue
      incr compared
      if {$other <= 0.0 || abs($cap / $other / $expected - 1.0) > $net_tolerance} {
        incr off
        if {$example eq ""} { set example "$net $cap against $other" }
      }
    }
    set verdict [expr {$off == 0 && $compared > 0 ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      lappend failures "pdc_slice_$first.spef against pdc_slice_$second.spef: $off nets off the ratio of $compared compared ($example)"
    }
    puts [format "%-4s / %-4s %d nets compared, %d off the ratio  %s" $first $second $compared $off $verdict]
  }
}

if {[llength $failures]} {
  puts stderr "SPEF check failed:\n[join $failures \n]"
  exit 1
}
puts "SPEF check passed"
