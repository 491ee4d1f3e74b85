source flow/backend_load.tcl

# A change in metal alone on the spare-cell revision: each cell of the edit list takes a free spare
# of its kind, and only wiring changes. The nets whose pins change lose their wires here; the
# routing of them follows in a session of its own (flow/eco_metal_route.tcl).
set eco $::env(ECO)
read_db $::env(ECO_START)
# estimates with the kit's cut resistances and sign-off's capacitance scales (flow/kit_rc.tcl): the
# platform's read the changed nets 0.9 to 1.1 ns better than sign-off in run r23; this session
# writes only a DEF, so the database's cut resistances go nowhere
set rc_script flow/kit_rc.tcl
load_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set block [ord::get_db_block]
set summary [open $stage_reports/${eco}_summary.txt w]

source $::env(ECO_EDITS)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { stage_fail "no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} { set net [$bterm getNet] }
  }
  if {$net eq "NULL"} { stage_fail "no net $name" }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# nets whose pins change, routed again
set touched {}
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] 1 } }

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stage_fail "no pin $pin on [$inst getName]" }
  foreach old [list [$iterm getNet] $net] {
    if {$old ne "NULL" && [$old isDoNotTouch]} { $old setDoNotTouch 0 }
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
  }
  return $count
}

# free spares by kind; the spare flops of the ring node's cluster are on ring_clk
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
  if {[[$inst getMaster] isSequential] && [string match spare_ring_* [$inst getName]]} continue
  dict lappend free $master $inst
}
dict for {master spares} $free { puts $summary "$eco: [llength $spares] free spares of $master" }

# new nets, and the old drivers of changed kept nets on nets of their own
foreach name [dict get $edits nets] {
  if {[$block findNet $name] ne "NULL"} { stage_fail "net $name exists" }
  odb::dbNet_create $block $name
}
set kept_anchor {}
foreach move [dict get $edits move_driver] {
  touch [find_net [dict get $move from]]
  set old_driver [find_inst [dict get $move inst]]
  dict set kept_anchor [dict get $move from] [location $old_driver]
  connect_pin $old_driver [dict get $move pin] [find_net [dict get $move net]]
}

# Cells that the change leaves without loads, swept back from the kept nets' old drivers, stay where
# they are; they join the free spares of their kind, since they stand where the old logic stood.
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" || [dict exists $::dead [$inst getName]]} continue
    incr count
  }
  return $count
}
# A freed cell is taken only while nothing reads its output, so that no input is left without a
# driver: the freed logic is taken from its ends backwards.
proc takeable {inst} {
  if {[string match spare_* [$inst getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} { return 0 }
    }
  }
  return 1
}
set dead {}
set queue [lmap move [dict get $edits move_driver] { find_net [dict get $move net] }]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[live_loads $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $dead [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    dict set dead [$inst getName] 1
    dict lappend free [$master getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts $summary "$eco: [dict size $dead] cells left without loads by the change, free for it"

# the edit's cells and registers, with the pins that the edit gives them
set cells {}
foreach cell [concat [dict get $edits cells] [dict get $edits registers]] {
  if {[dict get $cell master] in {sg13g2_tielo sg13g2_tiehi}} { stage_fail "a constant in the edit list is not handled" }
  if {[dict exists $cell clock] && [dict get $cell clock] ne "P:clk"} { stage_fail "new register [dict get $cell name] on [dict get $cell clock]" }
  dict set cells [dict get $cell name] $cell
}

# Existing pins on each new cell's nets, and the new cells placed so far, for its point. Nets of
# more than eight pins are left out: they are broadcasts (a setting to every arbiter), which would pull
# a cell to the middle between its real neighbours, and they get buffers of their own below.
proc pin_count {name} {
  expr {[llength [[find_net $name] getITerms]] + [llength [dict get $::net_cells $name]]}
}
proc neighbour_points {cell placed} {
  set points {}
  dict for {pin name} [dict get $cell pins] {
    # the new driver of a kept net stands where the old one stood, which its wiring and buffers fit
    if {[dict exists $::kept_anchor $name]} {
      lappend points {*}[lrepeat 8 [dict get $::kept_anchor $name]]
      continue
    }
    set net [find_net $name]
    if {[pin_count $name] > 8} continue
    foreach iterm [$net getITerms] {
      lappend points [location [$iterm getInst]]
    }
    foreach other [dict get $::net_cells $name] {
      if {[dict exists $placed $other]} {
        lappend points [dict get $placed $other]
      } elseif {![dict exists $::cells $other]} {
        lappend points [location [find_inst $other]]
      }
    }
  }
  return $points
}
# Buffers that the synthesis put into the cones are left out, their loads on their inputs: the long
# and heavy nets get buffers where they lie below, from the free ones.
set bypassed 0
foreach name [dict keys $cells] {
  set cell [dict get $cells $name]
  if {![string match sg13g2_buf_* [dict get $cell master]]} continue
  set input [dict get $cell pins A]
  set output [dict get $cell pins X]
  if {![string match ${eco}_* $output]} continue
  dict unset cells $name
  dict for {other other_cell} $cells {
    dict for {pin net} [dict get $other_cell pins] {
      if {$net eq $output} { dict set cells $other pins $pin $input }
    }
  }
  set edits [dict replace $edits connect [lmap change [dict get $edits connect] {
    expr {[dict get $change net] eq $output ? [dict replace $change net $input] : $change}
  }]]
  incr bypassed
}
puts $summary "$eco: $bypassed buffers of the synthesis left out"

set net_cells {}
foreach change [dict get $edits connect] {
  dict lappend net_cells [dict get $change net] [dict get $change inst]
}
dict for {name cell} $cells {
  dict for {pin net} [dict get $cell pins] { dict lappend net_cells $net $name }
}
proc median_point {points} {
  if {![llength $points]} { return "" }
  set middle [expr {[llength $points] / 2}]
  list [lindex [lsort -integer [lmap point $points { lindex $point 0 }]] $middle] \
    [lindex [lsort -integer [lmap point $points { lindex $point 1 }]] $middle]
}

# Each cell goes where the logic that it feeds ends: the old driver of a kept net that it drives,
# or the register whose next state it feeds, followed forward through the change's own cells, so
# that a cone stays together beside its target and only its inputs travel, on the branches of their
# signals nearest to it. A new register stands at the sources of its data, the existing drivers at
# the start of its next-state cone, so that the cycle after it carries the distance. A cell that
# reaches neither keeps the median of its neighbours.
set consumers {}
set drivers {}
dict for {name cell} $cells {
  dict for {pin net} [dict get $cell pins] {
    if {$pin in {Y X Q}} { dict set drivers $net $name } else { dict lappend consumers $net $name }
  }
}
set register_ends {}
foreach change [dict get $edits connect] {
  dict lappend register_ends [dict get $change net] [location [find_inst [dict get $change inst]]]
}
proc ends {name visiting} {
  if {$name in $visiting} { return {} }
  lappend visiting $name
  set found {}
  dict for {pin net} [dict get $::cells $name pins] {
    if {$pin ni {Y X Q}} continue
    if {[dict exists $::kept_anchor $net]} { lappend found [dict get $::kept_anchor $net] }
    if {[dict exists $::register_ends $net]} { lappend found {*}[dict get $::register_ends $net] }
    if {[dict exists $::consumers $net]} {
      foreach consumer [dict get $::consumers $net] {
        if {![dict exists $::cells $consumer clock]} {
          lappend found {*}[ends $consumer $visiting]
        } elseif {[dict exists $::points $consumer]} {
          lappend found [dict get $::points $consumer]
        }
      }
    }
  }
  return $found
}
proc sources {net visiting} {
  if {[dict exists $::drivers $net]} {
    set name [dict get $::drivers $net]
    if {$name in $visiting || [dict exists $::cells $name clock]} { return {} }
    lappend visiting $name
    set found {}
    dict for {pin input} [dict get $::cells $name pins] {
      if {$pin ni {Y X Q}} { lappend found {*}[sources $input $visiting] }
    }
    return $found
  }
  set found {}
  foreach iterm [[find_net $net] getITerms] {
    if {[$iterm isOutputSignal]} { lappend found [location [$iterm getInst]] }
  }
  return $found
}
set points {}
dict for {name cell} $cells {
  if {![dict exists $cell clock]} continue
  set point [median_point [sources [dict get $cell pins D] {}]]
  if {$point ne ""} { dict set points $name $point }
}
dict for {name cell} $cells {
  if {[dict exists $points $name]} continue
  set point [median_point [ends $name {}]]
  if {$point eq ""} { set point [median_point [neighbour_points $cell {}]] }
  if {$point eq ""} { stage_fail "no point for $name" }
  dict set points $name $point
}

# spares by greed: the cell nearest to a free spare of its kind takes it, until all have one
# spares and freed cells that the change takes, whose loads may move to repeaters
set used {}
set placed {}
set taken {}
while {[dict size $taken] < [dict size $cells]} {
  set best ""
  set best_distance 1e18
  dict for {name cell} $cells {
    if {[dict exists $taken $name]} continue
    set point [dict get $points $name]
    set master [dict get $cell master]
    if {![dict exists $free $master]} { stage_fail "no spare of $master for $name" }
    foreach spare [dict get $free $master] {
      lassign [location $spare] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance && [takeable $spare]} { set best [list $name $spare]; set best_distance $distance }
    }
  }
  if {$best eq ""} { stage_fail "spares left for none of the remaining cells" }
  lassign $best name spare
  dict set taken $name $spare
  dict set used [$spare getName] 1
  dict set placed $name [location $spare]
  set master [dict get $cells $name master]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  puts $summary [format "%s: %s (%s) on %s, %.0f um from its point" $eco $name $master [$spare getName] \
    [expr {$best_distance / 1000.0}]]
}

# the spares take the edit's connections and lose their ties
dict for {name spare} $taken {
  $spare setDoNotTouch 0
  dict for {pin net} [dict get $cells $name pins] {
    connect_pin $spare $pin [find_net $net]
  }
}

# registers whose next state changed take the new cones
foreach change [dict get $edits connect] {
  connect_pin [find_inst [dict get $change inst]] [dict get $change pin] [find_net [dict get $change net]]
}
puts $summary "$eco: [dict size $taken] spares taken, [llength [dict get $edits registers]] of them flops"

# Equal nets behind buffers and inverter pairs: an input of a taken spare goes to the branch of its
# signal nearest to it that has room under the fanout limit of 8.
proc nearest_branch {root point} {
  set best ""
  set best_distance 1e18
  set queue [list [list $root 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && ![string match spare_* [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master] && ![string match spare_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    if {$inverted || [loads_of $net] >= 8} continue
    set anchor [expr {$driver ne "" ? $driver : [[lindex [$net getITerms] 0] getInst]}]
    lassign [location $anchor] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  return $best
}
set moved_inputs 0
set crowded {}
dict for {name spare} $taken {
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match ${eco}_* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set branch [nearest_branch $net [location $spare]]
    if {$branch eq ""} { lappend crowded [$net getName]; continue }
    if {$branch eq $net} continue
    connect_pin $spare [[$iterm getMTerm] getName] $branch
    incr moved_inputs
  }
}
puts $summary "$eco: $moved_inputs inputs of taken spares moved to a branch of their signal with room"

# scan chains: the chain of a flop, traced back through buffers and delay cells to its scan input
proc chain_of {inst} {
  set steps 0
  set length 0
  while {[incr steps] < 5000} {
    set net [[$inst findITerm SCD] getNet]
    incr length
    while 1 {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $length] }
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} { return "" }
      if {[$driver findITerm SCD] ne "NULL"} { set inst $driver; break }
      set input [$driver findITerm A]
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
  }
  return ""
}

# chain lengths, from each core chain's last flop (the one whose Q reaches scan_out)
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver findITerm SCD] ne "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq ""} continue
  set chain [chain_of $driver]
  if {$chain ne ""} { dict set lengths [lindex $chain 0] [lindex $chain 1] }
}
set core_lengths [dict filter $lengths key scan_in*]
dict unset core_lengths scan_in\[8\]
puts $summary "$eco: core chain lengths before [lsort -integer [dict values $core_lengths]]"

# new flops: reset and scan enable from a branch with room, then into a core chain that stays within
# 8 flops of the shortest, ahead of the nearest flop of it
set scan_enable [find_net scan_en]
foreach register [dict get $edits registers] {
  set flop [dict get $taken [dict get $register name]]
  set point [location $flop]
  set reset [[$flop findITerm RESET_B] getNet]
  if {[loads_of $reset] > 8} {
    set branch [nearest_branch $reset $point]
    if {$branch eq ""} { stage_fail "no reset branch with room for [$flop getName]" }
    connect_pin $flop RESET_B $branch
  }
  set enable [nearest_branch $scan_enable $point]
  if {$enable eq ""} { stage_fail "no scan enable branch with room for [$flop getName]" }
  connect_pin $flop SCE $enable

  set shortest [tcl::mathfunc::min {*}[dict values $core_lengths]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[[[$inst findITerm CLK] getNet] getSigType] ne "CLOCK"} continue
    lassign [location $inst] x y
    lappend candidates [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $inst]
  }
  set joined 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set next [lindex $candidate 1]
    set chain [lindex [chain_of $next] 0]
    if {![dict exists $core_lengths $chain]} continue
    if {[dict get $core_lengths $chain] + 1 > $shortest + 8} continue
    set link [[$next findITerm SCD] getNet]
    connect_pin $flop SCD $link
    connect_pin $next SCD [[$flop findITerm Q] getNet]
    dict incr core_lengths $chain
    puts $summary "$eco: [$flop getName] ([dict get $register name]) joins chain $chain ahead of [$next getName]"
    set joined 1
    break
  }
  if {!$joined} { stage_fail "no chain for [$flop getName]" }
}
puts $summary "$eco: core chain lengths after [lsort -integer [dict values $core_lengths]]"

# Nets over the fanout limit give loads to spare buffers: the loads that the change added first, then
# those nearest to them, or on a net of the change the farthest from its driver, in groups of up to
# eight behind the free sg13g2_buf_4 nearest to each group.
set buffered 0

# free buffers: the spare buf_4 and any buffer that the change left without loads
proc free_buffers {} {
  set found {}
  dict for {master insts} $::free {
    if {![regexp {^sg13g2_buf_(2|4|8|16)$} $master]} continue
    foreach inst $insts { if {[takeable $inst]} { lappend found $inst } }
  }
  return $found
}
proc take {inst} {
  dict set ::used [$inst getName] 1
  set master [[$inst getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  $inst setDoNotTouch 0
}
proc relieve {net} {
  while {[loads_of $net] > 8} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { lappend loads $iterm }
    }
    set origin [location $driver]
    set new_loads [lmap iterm $loads { expr {[dict exists $::used [[$iterm getInst] getName]] ? $iterm : [continue]} }]
    if {[string match ${::eco}_* [$net getName]] || ![llength $new_loads]} {
      set order [lsort -integer -decreasing -index 0 [lmap iterm $loads { list [distance [location [$iterm getInst]] $origin] $iterm }]]
    } else {
      set centre [median_point [lmap iterm $new_loads { location [$iterm getInst] }]]
      set order [lsort -integer -index 0 [lmap iterm $loads {
        list [expr {$iterm in $new_loads ? -1 : [distance [location [$iterm getInst]] $centre]}] $iterm
      }]]
    }
    set size [expr {min(8, [loads_of $net] - 7)}]
    set group [lmap entry [lrange $order 0 [expr {$size - 1}]] { lindex $entry 1 }]
    set centre [median_point [lmap iterm $group { location [$iterm getInst] }]]
    set best ""
    set best_distance 1e18
    foreach spare [free_buffers] {
      set gap [distance [location $spare] $centre]
      if {$gap < $best_distance} { set best $spare; set best_distance $gap }
    }
    set pair ""
    if {$best eq "" || $best_distance > [dbu 300]} {
      set pair [inverter_pair "" $centre]
      if {$pair ne "" && $best ne "" && [distance [location [lindex $pair 0]] $centre] >= $best_distance} { set pair "" }
    }
    if {$pair ne ""} {
      lassign $pair first best
      set best_distance [distance [location $first] $centre]
      set middle [odb::dbNet_create $::block ${::eco}_fanout_pair[incr ::buffered]]
      set branch [odb::dbNet_create $::block ${::eco}_fanout$::buffered]
      foreach inverter $pair { take $inverter }
      connect_pin $first A $net
      connect_pin $first Y $middle
      connect_pin $best A $middle
      connect_pin $best Y $branch
    } elseif {$best eq ""} {
      stage_fail "no spare buffer or inverter pair left for [$net getName]"
    } else {
      take $best
      set branch [odb::dbNet_create $::block ${::eco}_fanout[incr ::buffered]]
      $best setDoNotTouch 0
      connect_pin $best A $net
      connect_pin $best X $branch
    }
    foreach iterm $group { connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $branch }
    puts $::summary [format "%s: %d loads of %s behind %s, %.0f um from their median" $::eco [llength $group] \
      [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
# Long nets of the change get repeaters: loads farther than the reach from their driver, on the side
# of the farthest one, move to a free buffer on the way to it (within the reach, and a third of it
# nearer), which then drives them in turn. On an existing net only the loads that the change added
# move.
set reach [dbu 900]
set first_reach [dbu 300]

# two free inverters of one cluster on the way, within the reach, as a repeater where no buffer is;
# with no origin, the pair nearest to the target
proc inverter_pair {origin target {limit 0} {bound 0}} {
  set best ""
  set best_cost 1e18
  set inverters [lmap inst [dict get $::free sg13g2_inv_1] { expr {[takeable $inst] ? $inst : [continue]} }]
  foreach first $inverters {
    set point [location $first]
    set left [distance $point $target]
    if {$origin eq ""} {
      set cost $left
    } else {
      set step [distance $origin $point]
      if {$step > $limit || $step < [dbu 100] || $left > $bound - [dbu 100]} continue
      set cost [expr {$step + $left}]
    }
    if {$cost >= $best_cost} continue
    foreach second $inverters {
      if {$second eq $first || [distance [location $second] $point] > [dbu 20]} continue
      set best [list $first $second]
      set best_cost $cost
      break
    }
  }
  return $best
}
set repeaters 0
proc repeat {net} {
  set bound ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} return
    set origin [location $driver]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      if {![string match ${::eco}_* [$net getName]] && ![dict exists $::used [[$iterm getInst] getName]]} continue
      if {[distance [location [$iterm getInst]] $origin] > $::reach} { lappend far $iterm }
    }
    if {![llength $far]} return
    # the far loads on the side of the farthest one, so that loads on two sides get chains of their own
    set farthest [lindex [lsort -integer -decreasing -index 0 [lmap iterm $far {
      list [distance [location [$iterm getInst]] $origin] $iterm }]] 0 1]
    set end [location [$farthest getInst]]
    set far [lmap iterm $far {
      set point [location [$iterm getInst]]
      expr {[distance $point $end] < [distance $point $origin] ? $iterm : [continue]}
    }]
    set target $end
    # each step must end nearer to the far end than the last; the first may turn aside a little, to
    # reach the channel between the bank rows where the buffers are
    if {$bound eq ""} { set bound [expr {[distance $origin $target] + [dbu 600]}] }
    # a gate or flop of the smallest drive takes a short first step, a buffer the full reach
    set strong [regexp {^sg13g2_buf_([2-9]|1[0-9])} [[$driver getMaster] getName]]
    set step_limit [expr {$strong ? $::reach : $::first_reach}]
    set best ""
    foreach limit [list $step_limit [expr {$step_limit * 3 / 2}]] {
      set best_cost 1e18
      foreach spare [free_buffers] {
        set point [location $spare]
        set step [distance $origin $point]
        set left [distance $point $target]
        if {$step > $limit || $step < [dbu 100] || $left > $bound - [dbu 100]} continue
        set cost [expr {$step + $left}]
        if {$cost < $best_cost} { set best $spare; set best_cost $cost }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      set pair [inverter_pair $origin $target $step_limit $bound]
      if {$pair eq ""} {
        if {[distance $origin $target] > $::reach * 3 / 2} {
          puts $::summary [format "%s: %s left without a repeater, %.0f um to its far loads" $::eco [$net getName] \
            [expr {[distance $origin $target] / 1000.0}]]
        }
        return
      }
      lassign $pair first second
      set middle [odb::dbNet_create $::block ${::eco}_pair[incr ::repeaters]]
      set branch [odb::dbNet_create $::block ${::eco}_repeat$::repeaters]
      foreach inverter $pair { take $inverter }
      connect_pin $first A $net
      connect_pin $first Y $middle
      connect_pin $second A $middle
      connect_pin $second Y $branch
      set best $second
    } else {
      take $best
      set branch [odb::dbNet_create $::block ${::eco}_repeat[incr ::repeaters]]
      $best setDoNotTouch 0
      connect_pin $best A $net
      connect_pin $best X $branch
    }
    foreach iterm $far { connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $branch }
    puts $::summary [format "%s: %d loads of %s behind repeater %s, %.0f um from the driver" $::eco [llength $far] \
      [$net getName] [$best getName] [expr {[distance $origin [location $best]] / 1000.0}]]
    set bound [distance [location $best] $target]
    set net $branch
  }
}
# the new registers' outputs first, which reach farthest (the setting to every arbiter)
set order {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set first 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set first 0 }
  }
  lappend order [list $first $name]
}
foreach entry [lsort -integer -index 0 $order] {
  repeat [$block findNet [lindex $entry 1]]
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[loads_of $net] > 8} { relieve $net }
}
puts $summary "$eco: [llength [free_buffers]] free buffers and [llength [dict get $free sg13g2_inv_1]] spare inverters left"

# Slew: with the wires estimated from the placement, a net with a load over the slew limit has its
# far loads moved behind repeaters at a third of the reach, twice over.
foreach pass {1 2} {
  estimate_parasitics -placement
  report_check_types -max_slew -violators > $stage_reports/${eco}_slew_$pass.rpt
  set slow {}
  set handle [open $stage_reports/${eco}_slew_$pass.rpt]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} { dict set slow [$net getName] $net }
  }
  close $handle
  puts $summary "$eco: slew pass $pass, [dict size $slow] touched nets with a load over the limit"
  if {![dict size $slow]} break
  set reach_kept $reach
  set first_kept $first_reach
  set reach [expr {$reach_kept / 3}]
  set first_reach [expr {$reach_kept / 3}]
  dict for {name net} $slow { repeat $net }
  set reach $reach_kept
  set first_reach $first_kept
}

# Load: an existing net that the change made longer can come out over the load limit at sign-off
# (run r23: window counts' outputs at 315 to 335 fF for 300). With 85% of the limit, a touched net
# whose driver is over it has its far loads, existing ones too, moved behind a free buffer (or
# inverter pair) within two thirds of the reach on the way to them, which then gets repeaters as above. The
# tightened limit serves this session alone, which writes only a DEF.
proc unload {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { lappend loads $iterm }
  }
  if {$driver eq ""} return
  set origin [location $driver]
  set far [lmap iterm $loads { expr {[distance [location [$iterm getInst]] $origin] > $::reach / 3 ? $iterm : [continue]} }]
  if {![llength $far]} {
    puts $::summary "$::eco: [$net getName] over the load margin with no load beyond a third of the reach"
    return
  }
  set farthest [lindex [lsort -integer -decreasing -index 0 [lmap iterm $far {
    list [distance [location [$iterm getInst]] $origin] $iterm }]] 0 1]
  set target [location [$farthest getInst]]
  set far [lmap iterm $far {
    set point [location [$iterm getInst]]
    expr {[distance $point $target] < [distance $point $origin] ? $iterm : [continue]}
  }]
  set span [distance $origin $target]
  set best ""
  set best_cost 1e18
  foreach spare [free_buffers] {
    set point [location $spare]
    set step [distance $origin $point]
    if {$step > $::reach * 2 / 3 || [distance $point $target] >= $span} continue
    set cost [expr {$step + [distance $point $target]}]
    if {$cost < $best_cost} { set best $spare; set best_cost $cost }
  }
  if {$best eq ""} {
    set pair [inverter_pair $origin $target [expr {$::reach * 2 / 3}] [expr {$span + [dbu 100]}]]
    if {$pair eq ""} {
      puts $::summary "$::eco: no free buffer or inverter pair to unload [$net getName]"
      return
    }
    lassign $pair first best
    set middle [odb::dbNet_create $::block ${::eco}_pair[incr ::repeaters]]
    set branch [odb::dbNet_create $::block ${::eco}_repeat$::repeaters]
    foreach inverter $pair { take $inverter }
    connect_pin $first A $net
    connect_pin $first Y $middle
    connect_pin $best A $middle
    connect_pin $best Y $branch
  } else {
    take $best
    set branch [odb::dbNet_create $::block ${::eco}_repeat[incr ::repeaters]]
    connect_pin $best A $net
    connect_pin $best X $branch
  }
  foreach iterm $far { connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $branch }
  puts $::summary [format "%s: %d far loads of %s behind %s, %.0f um from the driver, to unload it" $::eco \
    [llength $far] [$net getName] [$best getName] [expr {[distance $origin [location $best]] / 1000.0}]]
  repeat $branch
}
set_max_capacitance [expr {0.85 * 0.3}] [current_design]
foreach pass {1 2} {
  estimate_parasitics -placement
  report_check_types -max_capacitance -violators > $stage_reports/${eco}_load_$pass.rpt
  set heavy {}
  set handle [open $stage_reports/${eco}_load_$pass.rpt]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} { dict set heavy [$net getName] $net }
  }
  close $handle
  puts $summary "$eco: load pass $pass, [dict size $heavy] touched nets over 85% of the load limit"
  if {![dict size $heavy]} break
  dict for {name net} $heavy { unload $net }
}

# nets over the fanout limit that no buffer could relieve
set over {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[loads_of $net] > 8} { lappend over "$name ([loads_of $net])" }
}
puts $summary "$eco: touched nets over the fanout limit: [llength $over] [join $over {, }]"
puts $summary "$eco: nets rerouted [dict size $touched]"

# a first look at timing, with the wires estimated from the placement
estimate_parasitics -placement
timing_summary $summary "$eco, edited, placement estimate"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $stage_reports/${eco}_edited_setup.rpt
close $summary

# the touched nets lose their wires; every other wire stays
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $build/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_def $build/edited.def
if {[llength $over]} { stage_fail "nets over the fanout limit: [join $over {, }]" }
