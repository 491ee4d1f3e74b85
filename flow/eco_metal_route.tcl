source flow/backend_load.tcl

# Routing of a change in metal alone, from the edited DEF. Every net that the change leaves alone
# becomes a special net, its wires special wires, so that the router takes them as fixed and moves
# none of them; the router then routes the touched nets alone.
set eco $::env(ECO)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build/edited.def
set block [ord::get_db_block]
set summary [open $stage_reports/${eco}_route_summary.txt w]

# names compared without their escapes, which the router's reports and the DEF write differently
proc plain {name} { string map {\\ ""} $name }
set touched {}
foreach list {touched released} {
  if {![file exists $build/$list.txt]} continue
  set file [open $build/$list.txt]
  foreach name [split [string trim [read $file]] \n] { if {$name ne ""} { dict set touched [plain $name] 1 } }
  close $file
}

# held nets: each wire shape as a special wire shape, vias at their origins
set held 0
set held_nets {}
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [plain [$net getName]]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set rule [$net getNonDefaultRule]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        # a clock wire's wider spacing, kept by growing its shape by the difference
        set layer [$shape getTechLayer]
        set grow 0
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set grow [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
        odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
          [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}

# the routes' RECT patches, which the path walk leaves out (scripts/def_rects.py)
set tech [[ord::get_db] getTech]
set file [open $build/edited_rects.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name layer x0 y0 x1 y1
  if {[dict exists $touched [plain $name]]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} { stage_fail "no held net $name for a patch" }
  odb::dbSBox_create [lindex [$net getSWires] 0] [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
  incr shapes
}
close $file
puts $summary "$eco: $held nets held as special wires ($shapes shapes), [dict size $touched] nets to route"

# the touched nets, as the stages route
set_routing_layers -signal Metal1-$top_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.1
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_report_file $stage_reports/${eco}_congestion.rpt
set_thread_count 8
detailed_route -output_drc $stage_reports/${eco}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1
set_thread_count $threads

# Antennas: a net that breaks the rule takes the free spare diode nearest to the gate that it
# fails at, and the changed nets are routed again once.
proc failing_antennas {report} {
  set found {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} [string trim $line] -> name]} { set net $name }
    if {[regexp {^Pin:\s+(\S+)/(\w+)} [string trim $line] -> inst pin]} { dict set found $net [list $inst $pin] }
  }
  close $handle
  return $found
}
if {[check_antennas -report_file $stage_reports/${eco}_route_antenna.rpt]} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [string match spare_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend diodes $inst
    }
  }
  dict for {name gate} [failing_antennas $stage_reports/${eco}_route_antenna.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    # the held wires are checked box by box and are not this session's
    if {$net eq "NULL" || [$net isSpecial] || ![dict exists $touched [plain $name]]} continue
    set gate_inst [$block findInst [lindex $gate 0]]
    if {$gate_inst eq "NULL"} { set gate_inst [$block findInst [string map {[ \\[ ] \\]} [lindex $gate 0]]] }
    set box [$gate_inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set best_distance 1e18
    foreach diode $diodes {
      set diode_box [$diode getBBox]
      set gap [expr {abs([$diode_box xMin] - [lindex $point 0]) + abs([$diode_box yMin] - [lindex $point 1])}]
      if {$gap < $best_distance} { set best $diode; set best_distance $gap }
    }
    if {$best eq ""} { stage_fail "no free diode for $name" }
    set diodes [lsearch -all -inline -not -exact $diodes $best]
    $best setDoNotTouch 0
    [$best findITerm A] connect $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set touched [plain [$net getName]] 1
    puts $summary [format "%s: diode %s on %s, %.0f um from %s" $eco [$best getName] [$net getName] \
      [expr {$best_distance / 1000.0}] [lindex $gate 0]]
  }
  global_route -congestion_report_file $stage_reports/${eco}_congestion.rpt
  set_thread_count 8
  detailed_route -output_drc $stage_reports/${eco}_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1
  set_thread_count $threads
  set file [open $build/diode_nets.txt w]
  puts $file [join [dict keys [failing_antennas $stage_reports/${eco}_route_antenna.rpt]] \n]
  close $file
}

# The router's last check also reports the held wires, whose shapes it takes one box at a time
# (spacing and area between the boxes of one net); the markers that name a touched net are this
# session's, and the check of the whole layout after the splice judges all.
# A held wire in such a marker blocks a touched net, mostly beside a spare's pin that nothing used
# when the wire was laid: it is released and routed again with the touched nets in the next round,
# as are the held nets with wires near the markers (scripts/def_nets_near.py, between rounds).
set violations 0
set held_markers 0
set blocking {}
set marker_boxes {}
set nets {}
set handle [open $stage_reports/${eco}_drc.rpt]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {[string match "srcs:*" $line]} {
    set nets [lmap source [lrange $line 1 end] { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
    continue
  }
  if {![regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  if {[llength [lmap net $nets { expr {[dict exists $touched [plain $net]] ? $net : [continue]} }]]} {
    incr violations
    foreach net $nets { if {$net ne "" && ![dict exists $touched [plain $net]]} { dict set blocking $net 1 } }
    lappend marker_boxes [list $x0 $y0 $x1 $y1]
  } else {
    incr held_markers
  }
  set nets {}
}
close $handle
puts $summary "$eco: router markers on touched nets $violations, on held wires alone $held_markers"
puts $summary "$eco: held nets in markers with touched nets, released for the next round: [dict size $blocking]"
close $summary
if {[dict size $blocking]} {
  set file [open $build/released.txt a]
  puts $file [join [dict keys $blocking] \n]
  close $file
}
set file [open $build/markers.txt w]
foreach box $marker_boxes { puts $file $box }
close $file
# the held wires are the edited DEF's and are not written again
foreach net $held_nets {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
write_def $build/rerouted.def
if {$violations} { stage_fail "$violations router violations on touched nets" }
