source flow/backend_load.tcl

# One corner a session, as sign-off times them: the clock figures need the path search of that
# corner, which a session with both holds for the first alone.
set stage $::env(STAGE)
set corner $::env(CORNER)
read_db $build/$stage.odb
define_corners $corner
foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
source $rc_script
set ::clock_tree_built 1
read_constraints $func_sdc
if {$stage ne "cts"} {
  extract_for_timing
} else {
  estimate_parasitics -placement
}

set report [open $stage_reports/${stage}_$corner.txt w]
puts $report [format "%s at %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
clock_summary $report $stage $corner
set misses {}
if {[worst_slack -max] < 0} { lappend misses "setup" }
if {[worst_slack -min] < 0} { lappend misses "hold" }
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $stage_reports/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $stage_reports/${stage}_${corner}_hold.rpt

# insertion delay and skew of clk at the slow corner, macros included
set insertion_limit 3.0
set skew_limit 0.7
set arrivals [clock_arrivals clk $corner]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
if {$corner eq "slow" && $latest > $insertion_limit} { lappend misses "insertion delay over $insertion_limit ns" }
if {$corner eq "slow" && $latest - $earliest > $skew_limit} { lappend misses "skew over $skew_limit ns" }

# each macro's clock pin against its earliest capture flop
dict for {pin arrival} $arrivals {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} continue
  set capture [tcl::mathfunc::min {*}[lmap flop [macro_capture_pins $inst] { dict get $arrivals $flop }]]
  set lead [expr {$capture - $arrival}]
  puts $report [format "  %-48s clock %.3f ns, earliest capture flop %.3f ns, lead %.3f ns" [$inst getName] $arrival $capture $lead]
  if {$lead < 0} { lappend misses "[$inst getName] clocked after its capture flops" }
}
if {[llength $misses]} { puts $report "missed: [join $misses {; }]" }
close $report
puts [read [set file [open $stage_reports/${stage}_$corner.txt]]][close $file]
if {[llength $misses]} { stage_fail "$stage at $corner: [join $misses {; }]" }
