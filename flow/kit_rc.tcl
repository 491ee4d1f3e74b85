# Wire and cut parasitics as sign-off takes them, for a derivative with kit_parasitics (rc_script).
# The platform's per-layer and per-wire values remain the estimates' base. On top of them:
# - the cut resistances are the kit's, both in the database, which the extraction reads, and in
#   the estimates (the platform's LEF carries a tenth of them);
# - each corner's capacitance is scaled as sign-off scales its extraction: 1.12 at the slow corner
#   and 0.88 at the fast one. A session that defines no corner reads the slow libraries alone
#   (load_libraries), so its one corner takes the slow scale.
source $::platform/setRC.tcl

set kit_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $kit_cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the platform's estimate values (resistance in kohm/um, capacitance in pF/um), read from its script
set platform_layer_rc {}
set platform_wire_rc {}
set handle [open $::platform/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
    dict set platform_layer_rc $layer [list $ohms $farads]
  } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
    dict set platform_wire_rc $kind [list $ohms $farads]
  }
}
close $handle
if {[dict size $platform_layer_rc] != 4 || [dict size $platform_wire_rc] != 2} {
  error "kit_rc.tcl: the platform's setRC.tcl no longer gives Metal2 to Metal5 and both wire kinds"
}

set rc_corners [lmap corner [sta::corners] { $corner name }]
foreach corner $rc_corners {
  if {$corner eq "slow" || [llength $rc_corners] == 1 && $corner ni {fast}} {
    set scale 1.12
  } elseif {$corner eq "fast"} {
    set scale 0.88
  } else {
    error "kit_rc.tcl: no capacitance scale for the corner $corner"
  }
  set where [expr {[llength $rc_corners] == 1 ? {} : [list -corner $corner]}]
  dict for {layer rc} $platform_layer_rc {
    lassign $rc ohms farads
    set_layer_rc {*}$where -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  dict for {kind rc} $platform_wire_rc {
    lassign $rc ohms farads
    set_wire_rc {*}$where -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  dict for {layer ohms} $kit_cut_ohms {
    if {$layer eq "Cont"} continue
    set_layer_rc {*}$where -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
