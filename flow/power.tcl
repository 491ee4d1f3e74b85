source flow/backend_load.tcl

set stage $::env(STAGE)
set folder $::env(POWER_DIR)
set activity_file $::env(POWER_SAIF)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$stage ni {place cts final}} { stage_fail "no power report for the stage $stage" }
file mkdir $folder

# typical corner, as sign-off reports power
read_db $build/$stage.odb
define_corners typ
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters { read_liberty -corner typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
source $rc_script
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_constraints $func_sdc

# parasitics: a given SPEF, else the flow's own at that stage. The extraction writes its SPEF
# under $build, so build names the report's folder from here on.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$stage eq "final"} {
  set build $folder
  extract_for_timing
  set parasitics "the flow's extraction"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# activity, and the share of pins that it covers
read_saif -scope pdc_slice_tb/dut $activity_file
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts {}
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} { stage_fail "unparsed annotation line: $line" }
  dict set counts $origin $count
}
set pins [::tcl::mathop::+ {*}[dict values $counts]]
if {!$pins} { stage_fail "report_activity_annotation counts no pins" }
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
set coverage [format "pins with activity from the simulation: %d of %d (%.2f%%), unannotated %d (%.2f%%)" \
  $annotated $pins [expr {100.0 * $annotated / $pins}] $unannotated [expr {100.0 * $unannotated / $pins}]]
puts $coverage
if {$annotated < 0.9 * $pins} { stage_fail "under 90% of the pins have activity from $activity_file" }

# groups of a power report, in watts
proc power_groups {file} {
  set groups {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$} $line \
          -> group internal switching leakage total]} {
      dict set groups [string tolower $group] [list $internal $switching $leakage $total]
    } elseif {![regexp {^\s*$|^-+$|^Group\s|^\s+Power\s|^(\s+[\d.]+%)+$} $line]} {
      close $handle
      stage_fail "unparsed line in $file: $line"
    }
  }
  close $handle
  foreach group {sequential combinational clock macro total} {
    if {![dict exists $groups $group]} { stage_fail "$file has no $group group" }
  }
  return $groups
}

proc milliwatts {value} { format %.3f [expr {$value * 1e3}] }

report_power -digits 6 > $folder/power.rpt
set groups [power_groups $folder/power.rpt]

# one row an instance
report_power -instances [get_cells *] -digits 6 > $folder/instances.rpt
set masters {}
foreach inst [get_cells *] { dict set masters [get_full_name $inst] [get_property $inst ref_name] }
set table [open $folder/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set handle [open $folder/instances.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
      && [string is double $total]} {
    set name [regsub -all {\\(.)} $name {\1}]
    if {![dict exists $masters $name]} { stage_fail "the instance report names $name, which the design lacks" }
    puts $table [join [list $name [dict get $masters $name] $internal $switching $leakage $total] \t]
    incr rows
  } elseif {![regexp {^\s*$|^-+$|^\s+Internal\s|^\s+Power\s} $line]} {
    stage_fail "unparsed line in $folder/instances.rpt: $line"
  }
}
close $handle
close $table
if {$rows != [dict size $masters]} { stage_fail "the instance report has $rows rows for [dict size $masters] instances" }

# Sign-off charges every register clock pin at its clock's full rate, also behind a clock gate
# (run r18), so that figure is reported beside the simulated one.
foreach clock [lmap clock [all_clocks] { get_property $clock name }] {
  set clock_pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_* $master] && ![string match *lgcp* $master]} { lappend clock_pins $pin }
  }
  set_power_activity -pins $clock_pins -activity 2 -duty 0.5 -clock $clock
}
report_power -digits 6 > $folder/power_full_rate.rpt
set full_rate [power_groups $folder/power_full_rate.rpt]

# summary in mW
set summary [open $folder/power.tsv w]
puts $summary "figure\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group {total clock sequential combinational macro} {
  puts $summary [join [concat $group [lmap value [dict get $groups $group] { milliwatts $value }]] \t]
}
foreach group {total sequential} {
  puts $summary [join [concat ${group}_full_rate [lmap value [dict get $full_rate $group] { milliwatts $value }]] \t]
}
close $summary

set text [open $folder/summary.txt w]
puts $text "$stage: typical corner, parasitics $parasitics, activity $activity_file"
puts $text $coverage
lassign [dict get $groups total] internal switching leakage total
puts $text [format "total %s mW: internal %s, switching %s, leakage %s" \
  [milliwatts $total] [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage]]
puts $text [join [lmap group {clock sequential combinational macro} {
  format "%s %s" $group [milliwatts [lindex [dict get $groups $group] 3]] }] ", "]
puts $text [format "register clock pins at the full clock rate: total %s mW, sequential %s" \
  [milliwatts [lindex [dict get $full_rate total] 3]] [milliwatts [lindex [dict get $full_rate sequential] 3]]]
close $text
