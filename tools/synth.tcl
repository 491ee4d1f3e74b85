source flow/settings.tcl
if {[info exists ::env(LANES)]} { set lanes $::env(LANES) }
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
set_dont_use $dont_use
set_tie_cells -per_port

# registers pair by name with the RTL, none holds its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The split of cell area between the top-level units sizes the floorplan's channel. It comes from a
# second build that keeps the hierarchy, at one period for all clocks, since the constraints name
# registers by their flat names.
if {[info exists ::env(UNITS)]} {
  set_keep_hierarchy -all -across
  read_rtl -top $design -parameter LANES=$lanes {*}[expr {$low_power ? {-parameter LOW_POWER=1} : {}}] {*}[lsort [glob rtl/*.sv]]
  synthesize -period $unit_period
  write_netlist -flat -paths $out/units.v
  set areas {}
  set file [open $out/units.v]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+)\s+\\?([A-Za-z]\w*)[.]} $line -> cell unit]} continue
    set area [get_property [get_lib_cells */$cell] area]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
  }
  close $file
  set file [open $out/units.txt w]
  dict for {unit area} $areas { puts $file [format "%s %.1f" $unit $area] }
  close $file
  exit
}

set parameters [list -parameter LANES=$lanes]
if {$low_power} { lappend parameters -parameter LOW_POWER=1 }
read_rtl -top $design {*}$parameters {*}[lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
