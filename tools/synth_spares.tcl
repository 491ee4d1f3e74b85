# Synthesis with the spare kinds alone, for a change in metal only: the flow's own script, with
# every other cell barred where it sets its dont-use list.
source flow/spare_settings.tcl
rename set_dont_use flow_set_dont_use
proc set_dont_use {cells} {
  set barred $cells
  foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $::spare_synthesis_cells && ![string match RM_* $name] && $name ne "sg13g2_slgcp_1"} {
      lappend barred $name
    }
  }
  flow_set_dont_use $barred
}
source [file join [file dirname [info script]] synth.tcl]
