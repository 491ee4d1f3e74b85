source flow/settings.tcl

# limits of the core clock at the slow corner
set judged_clock clk
set judged_corner slow
set max_insertion 3.0
set max_skew 0.7
set modes [list func $func_sdc shift $shift_sdc]
set corners {slow typ fast}

# one session for each mode and corner, each printing a row
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  set rows {}
  foreach {mode sdc} $modes {
    foreach corner $corners {
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set status [catch {exec timeout 1800 openroad -no_init -no_splash -exit [info script] 2>@1} output]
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

  puts [format "%-6s %-5s %-9s %6s %6s %9s %9s %7s  %s" mode corner clock sinks macros "min (ns)" "max (ns)" skew verdict]
  foreach row $rows {
    lassign $row - mode corner clock sinks macros earliest latest
    set skew [expr {$latest - $earliest}]
    set verdict "not judged"
    if {$clock eq $judged_clock && $corner eq $judged_corner} {
      set verdict [expr {$latest <= $max_insertion && $skew <= $max_skew ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} { set failed 1 }
    }
    puts [format "%-6s %-5s %-9s %6d %6d %9.3f %9.3f %7.3f  %s" $mode $corner $clock $sinks $macros $earliest $latest $skew $verdict]
  }
  if {[llength $rows] != 2 * [llength $modes]} {
    puts "clock tree check: [llength $rows] rows, expected a row for each clock, mode and corner"
    set failed 1
  }
  puts "limits on $judged_clock at the $judged_corner corner: insertion at most $max_insertion ns, skew at most $max_skew ns"
  puts [expr {$failed ? "clock tree check FAIL" : "clock tree check pass"}]
  exit $failed
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set typ_libs [concat $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap master $macro_masters { macro_view lib ${master}_typ_1p20V_25C.lib }]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set clock_tree_built 1
read_sdc [dict get $modes $mode]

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

# Insertion is the late rising arrival at each register and SRAM clock pin, and skew the spread
# of those arrivals, so the derates act alike on every sink.
set counted 0
set macro_sinks 0
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      puts "no arrival of [get_full_name $clock] at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals $arrival
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] ne "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr macro_sinks
      incr clock_macros([get_full_name $clock])
    }
  }
  if {![llength $arrivals]} { puts "clock [get_full_name $clock] reaches no register"; exit 1 }
  incr counted [llength $arrivals]
  lappend rows [list row $mode $corner [get_full_name $clock] [llength $arrivals] \
    [expr {[info exists clock_macros([get_full_name $clock])] ? $clock_macros([get_full_name $clock]) : 0}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {$counted != [llength [all_registers -clock_pins]] || $macro_sinks != $macros} {
  puts "clocks reach $counted of [llength [all_registers -clock_pins]] register clock pins and $macro_sinks of $macros macros"
  exit 1
}
foreach row $rows { puts $row }
