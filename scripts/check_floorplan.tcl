source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}

proc fault {message} { lappend ::faults $message }
proc um {dbu} { expr {double($dbu) / $::units} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

# outline: 46% at the start, 1.5 wide
if {$utilization != 0.46 || $aspect != 1.5} { fault "settings: utilization $utilization and aspect $aspect, not 0.46 and 1.5" }
set start [expr {$::env(START_AREA) / ($core_width * $core_height)}]
if {abs($start - 0.46) > 0.005} { fault [format "start utilization %.3f, not 0.46" $start] }
if {abs($core_width / $core_height - $aspect) > 0.01} {
  fault [format "core %.2f by %.2f um is not %.1f wide" $core_width $core_height $aspect]
}

# macros: R0 or MX, on the manufacturing grid and the rows, banks in two strips facing the channel
set grid [expr {round(0.005 * $units)}]
set macros {}
set columns {}
set south_top {}
set north_bottom {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MX}} { fault "macro $name in orientation [$inst getOrient]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fault "macro $name is off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % round($site_width * $units) || ([$box yMin] - [$core yMin]) % round($row_height * $units)} {
    fault "macro $name is off the rows and sites"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$master getName] eq $bank_master} {
    if {![regexp $bank_name_pattern $name -> channel bank]} { fault "bank $name has no channel in its name"; continue }
    set expected [expr {$bank == 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { fault "bank $name is [$inst getOrient], not $expected" }
    if {$bank == 0} { lappend north_bottom [$box yMin] } else { lappend south_top [$box yMax] }
    dict set columns $channel [$box xMin]
  }
}
if {[llength $macros] != 12} { fault "[llength $macros] macros, not 12" }
if {[dict size $columns] == 4} {
  set order [lmap {channel x} [lsort -stride 2 -index 1 -integer $columns] { set channel }]
  if {$order ne {0 1 2 3}} { fault "channels from west to east are $order" }
}
if {[llength $south_top] == 4 && [llength $north_bottom] == 4} {
  set channel_bottom [um [tcl::mathfunc::max {*}$south_top]]
  set channel_top [um [tcl::mathfunc::min {*}$north_bottom]]
  if {$channel_top <= $channel_bottom} { fault "no channel between the strips" }
  if {$channel_top > [um [$core yMin]] + $core_height / 2} { fault "the bank block is not in the south part" }
} else {
  fault "banks do not form two strips of four"
  set channel_bottom [um [$core yMin]]
  set channel_top [um [$core yMax]]
}

# keep-outs: no row and no cell within the margins around a macro
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x_margin [expr {round($side_keepout * $units) - 1}]
  set y_margin [expr {round($pin_keepout * $units) - 1}]
  set keepout [list [expr {[$box xMin] - $x_margin}] [expr {[$box yMin] - $y_margin}] \
    [expr {[$box xMax] + $x_margin}] [expr {[$box yMax] + $y_margin}]]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$rbox xMax]
        && [$rbox yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$rbox yMax]} {
      fault "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  dict set keepouts [$inst getName] $keepout
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {macro keepout} $keepouts {
    if {[$box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$box xMax]
        && [$box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$box yMax]} {
      fault "cell [$inst getName] lies in the keep-out of $macro"
    }
  }
}

# pins: sides by interface, on Metal1 to Metal5
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fault "port $name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} { fault "pin $name on $layer" }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$x <= 1.0 ? "west" : $x >= $die_width - 1.0 ? "east" : $y <= 1.0 ? "south" : $y >= $die_height - 1.0 ? "north" : "inside"}]
  switch -glob $name {
    clk - rst_n {
      if {$side ni {west south} || $x > 100.0 || $y > 100.0} { fault "pin $name is not at the southwest corner" }
    }
    inc_* {
      if {$side ne "west" || $y > $die_height / 2 || $y < $channel_bottom - 100.0 || $y > $channel_top + 100.0} {
        fault "pin $name is not on the west edge at the channel"
      }
    }
    tile_* {
      if {$side ne "east" || $y < $channel_bottom || $y > $channel_top} { fault "pin $name is not on the east edge at the channel" }
    }
    ring_* {
      if {$side ne "north" || $x < $die_width * 2 / 3} { fault "pin $name is not on the north edge, east part" }
    }
    scan_* {
      if {$side ne "south"} { fault "pin $name is not on the south edge" }
    }
    default { fault "port $name belongs to no interface" }
  }
}

# routing layers and grid: signals up to Metal5, nothing on TopMetal2
if {$top_signal_layer ne "Metal5"} { fault "top signal layer $top_signal_layer" }
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] { if {$layer ni $layers} { fault "routing layer $layer beyond Metal1 to Metal5" } }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fault "supply net [$net getName] draws on TopMetal2"
        break
      }
    }
  }
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
# what drives a net, behind buffers and delay cells: a port name or a driving pin
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match *_buf_* $master] && ![string match *dlygate* $master]} { return [list pin $driver] }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { dict set scan_flops $inst [clock_port [[$inst findITerm CLK] getNet]] }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} { fault "chain $chain has no ports"; continue }
  set source [source_of [$output getNet]]
  set length 0
  set last ""
  set reached 0
  while {[lindex $source 0] eq "pin" && [dict exists $scan_flops [[lindex $source 1] getInst]]} {
    set flop [[lindex $source 1] getInst]
    if {$last eq ""} { set last $flop }
    if {[dict exists $chained $flop]} { fault "chain $chain loops at [$flop getName]"; break }
    dict set chained $flop $chain
    incr length
    if {[dict get $scan_flops $flop] ne $clock} { fault "chain $chain ($clock) holds [$flop getName] on [dict get $scan_flops $flop]" }
    set scan_input [[$flop findITerm SCD] getNet]
    if {$scan_input eq "NULL"} break
    set source [source_of $scan_input]
  }
  set reached [expr {$source eq [list port "scan_in\[$chain\]"]}]
  if {!$reached} { fault "chain $chain does not run from scan_out\[$chain\] back to scan_in\[$chain\]" }
  lappend lengths $length
  if {$last ne ""} {
    set source [source_of [[$last findITerm D] getNet]]
    set foreign [expr {[lindex $source 0] eq "pin" && [dict exists $scan_flops [[lindex $source 1] getInst]]
      && [dict get $scan_flops [[lindex $source 1] getInst]] ne [dict get $scan_flops $last]}]
    if {$foreign || [string match $sync_first_stage_pattern [$last getName]]} {
      fault "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
}
if {[dict size $scan_flops] != [dict size $chained]} {
  fault "[expr {[dict size $scan_flops] - [dict size $chained]}] scan flops are on no chain"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] == $core_chains && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fault "core chains are not balanced: $core_lengths"
}

if {[llength $faults]} {
  foreach message [lsort -unique $faults] { puts "FAIL $message" }
  exit 1
}
puts "floorplan and scan targets met: [llength $macros] macros, chains of $lengths flops"
exit 0
