source flow/settings.tcl

# limits of the core clock at the slow corner
set judged_clock clk
set judged_corner slow
set max_insertion 3.0
set max_skew 0.7
set modes [list func $func_sdc shift $shift_sdc]
if {[info exists ::env(CLOCK_SDC)]} { set modes [list func $::env(CLOCK_SDC) shift $::env(CLOCK_SDC)] }
set corners {slow typ fast}
# a derivative that stands in for another may be held to that one's register mean (the spine's aim)
set mean_reference $clock_mean_reference
if {[info exists ::env(CLOCK_MEAN_REFERENCE)]} { set mean_reference $::env(CLOCK_MEAN_REFERENCE) }
set mean_tolerance $clock_mean_tolerance
set mean_judged 0

# one session for each mode and corner, each printing a row
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  set rows {}
  set judged 0
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set status [catch {exec timeout 1800 [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
      set found [regexp -all -inline -line {^row .*$} $output]
      if {$status || ![llength $found]} {
        puts [string range $output end-2000 end]
        puts "clock tree check: the $mode session at the $corner corner failed"
        set failed 1
        continue
      }
      lappend rows {*}$found
    }
  }
  unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

  puts "clock arrival at every register and SRAM clock pin with the 5% OCV derates (ns): the late arrivals"
  puts "(earliest, mean, latest, spread), the early ones (earliest, latest, spread), and the latest late less"
  puts "the earliest early (a bound with no common-path credit, not judged)"
  puts [format "%-6s %-5s %-9s %6s %6s %9s %9s %9s %7s %9s %9s %7s %9s  %s" \
    mode corner clock sinks macros earliest mean latest skew "early min" "early max" skew bound verdict]
  foreach row $rows {
    lassign $row - mode corner clock sinks macros earliest mean latest - - - - - early_min early_max
    set skew [expr {$latest - $earliest}]
    set early_skew [expr {$early_max - $early_min}]
    set verdict "not judged"
    if {$clock eq $judged_clock && $corner eq $judged_corner} {
      set verdict [expr {$latest <= $max_insertion && $skew <= $max_skew && $early_skew <= $max_skew ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} { set failed 1 }
      incr judged
    }
    puts [format "%-6s %-5s %-9s %6d %6d %9.3f %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f %9.3f  %s" \
      $mode $corner $clock $sinks $macros $earliest $mean $latest $skew $early_min $early_max $early_skew \
      [expr {$latest - $early_min}] $verdict]
  }

  puts ""
  puts "late clock arrival at the port registers, and the mean over every register without the SRAMs, midway between early and late (ns)"
  puts [format "%-6s %-5s %-9s %6s %9s %9s %9s %7s %14s" \
    mode corner clock ports earliest mean latest skew "register mean"]
  foreach row $rows {
    lassign $row - mode corner clock - - - - - register_mean ports port_earliest port_mean port_latest
    set figures {- - - -}
    if {$ports} {
      set figures [lmap value [list $port_earliest $port_mean $port_latest [expr {$port_latest - $port_earliest}]] {
        format %.3f $value
      }]
    }
    set mean_verdict ""
    if {$mean_reference ne "" && $mode eq "func" && $corner eq $judged_corner && $clock eq $judged_clock} {
      set off [expr {$register_mean eq "-" ? "inf" : abs($register_mean - $mean_reference)}]
      set mean_verdict [expr {$off <= $mean_tolerance ? "pass" : "FAIL"}]
      if {$mean_verdict eq "FAIL"} { set failed 1 }
      incr mean_judged
    }
    if {$register_mean ne "-"} { set register_mean [format %.3f $register_mean] }
    puts [format "%-6s %-5s %-9s %6d %9s %9s %9s %7s %14s  %s" $mode $corner $clock $ports {*}$figures $register_mean $mean_verdict]
  }
  if {$mean_reference ne ""} {
    puts "register mean of $judged_clock in func at the $judged_corner corner: within $mean_tolerance ns of $mean_reference ns"
    if {$mean_judged != 1} { puts "clock tree check: the register mean was judged $mean_judged times"; set failed 1 }
  }

  if {[llength $rows] != 2 * [dict size $modes] * [llength $corners] || $judged != [dict size $modes]} {
    puts "clock tree check: [llength $rows] rows and $judged judged, expected both clocks in every mode and corner"
    set failed 1
  }
  puts "limits on $judged_clock at the $judged_corner corner with 5% OCV: latest late arrival at most $max_insertion ns, spread of the late and of the early arrivals each at most $max_skew ns"
  puts [expr {$failed ? "clock tree check FAIL" : "clock tree check pass"}]
  exit $failed
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set typ_libs [concat $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set clock_tree_built 1
set sdc [dict get $modes $mode]
read_sdc $sdc
set_propagated_clock [all_clocks]
# the figures are judged at the targets' 5% OCV, so the constraints must set it
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
foreach {kind value} {early 0.95 late 1.05} {
  foreach delay {cell_delay net_delay} {
    if {![regexp -line "^\\s*set_timing_derate\\s+-$kind\\s+$value\\s+-$delay\\s*$" $sdc_text]} {
      puts "clock tree check: $sdc sets no -$kind $value -$delay derate"
      exit 1
    }
  }
}

# parasitics: the sign-off's SPEF of this corner when given, else estimated from placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef [string map [list @CORNER@ $corner] $::env(CLOCK_SPEF)]
} else {
  source $rc_script
  estimate_parasitics -placement
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}

# port registers: data from an input port, or output to an output port through logic
set clock_pins {}
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
set data_pins {}
foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
foreach pin [all_registers -async_pins] { dict unset data_pins [get_full_name $pin] }
set port_registers {}
set inputs [all_inputs -no_clocks]
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[dict exists $data_pins [get_full_name $pin]]} { dict set port_registers [get_full_name [$pin instance]] 1 }
  }
}
if {[llength [all_outputs]]} {
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[dict exists $clock_pins [get_full_name $pin]]} { dict set port_registers [get_full_name [$pin instance]] 1 }
  }
}

# At the targets' condition (slow corner, 5% OCV) a sink's rising arrival lies between its early
# arrival (derate 0.95) and its late one (1.05). Insertion is the latest late arrival; skew is the
# spread of the late arrivals, and of the early ones, each judged. The mean over the registers, which
# the spine is balanced to, is taken midway between early and late.
set counted 0
set macro_sinks 0
foreach clock [all_clocks] {
  set late_arrivals {}
  set early_arrivals {}
  set register_arrivals {}
  set port_arrivals {}
  set clock_macros 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      puts "no arrival of [get_full_name $clock] at [get_full_name $pin]"
      exit 1
    }
    lappend late_arrivals $late
    lappend early_arrivals $early
    set middle [expr {($early + $late) / 2}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr clock_macros
    } else {
      lappend register_arrivals $middle
    }
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_arrivals $late }
  }
  if {![llength $late_arrivals]} { puts "clock [get_full_name $clock] reaches no register"; exit 1 }
  incr counted [llength $late_arrivals]
  incr macro_sinks $clock_macros
  set register_mean -
  if {[llength $register_arrivals]} {
    set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  }
  set port_figures {0 0 0}
  if {[llength $port_arrivals]} {
    set port_figures [list [tcl::mathfunc::min {*}$port_arrivals] \
      [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}] [tcl::mathfunc::max {*}$port_arrivals]]
  }
  lappend rows [list row $mode $corner [get_full_name $clock] [llength $late_arrivals] $clock_macros \
    [tcl::mathfunc::min {*}$late_arrivals] [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}] \
    [tcl::mathfunc::max {*}$late_arrivals] $register_mean [llength $port_arrivals] {*}$port_figures \
    [tcl::mathfunc::min {*}$early_arrivals] [tcl::mathfunc::max {*}$early_arrivals]]
}
if {$counted != [llength [all_registers -clock_pins]] || $macro_sinks != $macros} {
  puts "clocks reach $counted of [llength [all_registers -clock_pins]] register clock pins, $macro_sinks of $macros macros"
  exit 1
}
foreach row $rows { puts $row }
