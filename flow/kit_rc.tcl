source $::platform/setRC.tcl

# Sign-off extracts with the kit's cut resistances, ten times those of the platform's LEF, so the
# database, which the extraction reads, and the estimates take the kit's.
set kit_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {rc_layer rc_ohms} $kit_cut_ohms {
  [[ord::get_db_tech] findLayer $rc_layer] setResistance $rc_ohms
}

# the platform's estimate values (resistance in kohm/um, capacitance in pF/um), read from its script;
# its working variables start with rc_, since scripts source this file at their top level
set platform_layer_rc {}
set platform_wire_rc {}
set rc_handle [open $::platform/setRC.tcl]
foreach rc_line [split [read $rc_handle] \n] {
  if {[regexp {^\s*set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $rc_line -> rc_layer rc_ohms rc_farads]} {
    dict set platform_layer_rc $rc_layer [list $rc_ohms $rc_farads]
  } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rc_line -> rc_kind rc_ohms rc_farads]} {
    dict set platform_wire_rc $rc_kind [list $rc_ohms $rc_farads]
  }
}
close $rc_handle
if {[dict size $platform_layer_rc] != 4 || [dict size $platform_wire_rc] != 2} {
  error "kit_rc.tcl: the platform's setRC.tcl no longer gives Metal2 to Metal5 and both wire kinds"
}

# the place and route tool lists corner objects, the timer of the own checks scene names
if {[llength [info commands sta::corners]]} {
  set rc_corners [lmap rc_corner [sta::corners] { $rc_corner name }]
} else {
  set rc_corners [sta::scenes]
}

# Sign-off times the slow corner at 1.12 and the fast one at 0.88 times the extracted capacitance
# (1.0 typical). A session without corners reads the slow libraries alone.
foreach rc_corner $rc_corners {
  if {$rc_corner eq "slow"} {
    set rc_scale 1.12
  } elseif {$rc_corner eq "fast"} {
    set rc_scale 0.88
  } elseif {$rc_corner eq "typ"} {
    set rc_scale 1.0
  } elseif {[llength $rc_corners] == 1} {
    set rc_scale 1.12
  } else {
    error "kit_rc.tcl: no capacitance scale for the corner $rc_corner"
  }
  set rc_where [expr {[llength $rc_corners] == 1 ? {} : [list -corner $rc_corner]}]
  dict for {rc_layer rc_values} $platform_layer_rc {
    lassign $rc_values rc_ohms rc_farads
    set_layer_rc {*}$rc_where -layer $rc_layer -resistance $rc_ohms -capacitance [expr {$rc_farads * $rc_scale}]
  }
  dict for {rc_kind rc_values} $platform_wire_rc {
    lassign $rc_values rc_ohms rc_farads
    set_wire_rc {*}$rc_where -$rc_kind -resistance $rc_ohms -capacitance [expr {$rc_farads * $rc_scale}]
  }
  dict for {rc_layer rc_ohms} $kit_cut_ohms {
    if {$rc_layer eq "Cont"} continue
    set_layer_rc {*}$rc_where -via $rc_layer -resistance [expr {$rc_ohms / 1000.0}]
  }
}
