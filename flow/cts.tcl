source flow/backend_load.tcl

read_db $build/place.odb
load_corners
read_constraints $func_sdc
set_dont_use $layout_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# bank strips, channel and palettes, from the placed macros
set banks {}
set palettes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp $bank_name_pattern [$inst getName] -> channel bank]} { dict set banks $channel $bank $inst }
  if {[regexp $palette_name_pattern [$inst getName] -> channel]} { dict set palettes $channel $inst }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3} || [dict size $palettes] != 4} {
  stage_fail "expected two banks and one palette for each of channels 0 to 3"
}
set channel_bottom [tcl::mathfunc::max {*}[lmap c {0 1 2 3} { microns [[[dict get $banks $c 1] getBBox] yMax] }]]
set channel_top [tcl::mathfunc::min {*}[lmap c {0 1 2 3} { microns [[[dict get $banks $c 0] getBBox] yMin] }]]
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set block_llx [microns [[[dict get $banks 0 0] getBBox] xMin]]
set block_urx [microns [[[dict get $banks 3 0] getBBox] xMax]]
set palette_llx [tcl::mathfunc::min {*}[lmap inst [dict values $palettes] { microns [[$inst getBBox] xMin] }]]
set core [$block getCoreArea]

proc pin_center {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} { stage_fail "no shape of [$inst getName]/$pin" }
  list [microns $x] [microns $y]
}

# New clock buffer at a place, driving a new net. The net's name differs from the buffer's,
# because a SPEF file that maps one name to both leaves the net unannotated.
proc clock_buffer {name master location input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# buffers along a straight run, no further apart than the repeater distance
proc trunk_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_repeater_distance)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set net [clock_buffer ${name}_$step $::trunk_master $location $net]
  }
  return $net
}

# trunk: from the corner pin north along the west margin to the channel, then east along its middle,
# with one node under each channel's bank clock pins and one at the east end
set trunk_master sg13g2_buf_16
set tap_master $clock_tap_master
set trunk_repeater_distance 850.0
set trunk_cells {}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set west_x [expr {([microns [$core xMin]] + $block_llx - $side_keepout) / 2.0}]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root [clock_buffer clock_trunk_root $trunk_master [list $west_x $pin_y] $clock_net]
set net [trunk_run clock_trunk_west [list $west_x $pin_y] [list $west_x $channel_middle] $root]
set from [list $west_x $channel_middle]
set nodes {}
foreach channel {0 1 2 3} {
  set node_x [lindex [pin_center [dict get $banks $channel 0] A_CLK] 0]
  set net [trunk_run clock_trunk_channel$channel $from [list $node_x $channel_middle] $net]
  dict set nodes $channel $net
  set from [list $node_x $channel_middle]
}
set east_x [expr {($block_urx + $side_keepout + $palette_llx - $side_keepout) / 2.0}]
set net [trunk_run clock_trunk_east $from [list $east_x $channel_middle] $net]
dict set nodes east $net

# With capture taps (a grade's setting), the flops that capture a channel's bank read data, behind
# buffers and inverters, hang off a lane tap of their own, which is timed like the other lane taps,
# so that the banks can lead them by sram_lead without the other lane flops widening the skew.
proc flops_through {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set found [concat $found [flops_through [[$inst findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet]]]
    }
  }
  return $found
}
# The sink on clk is the clock gate in front of a capture flop where there is one; such a gate must
# gate capture flops alone.
proc clock_driver {flop} {
  foreach other [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
set capture_channel {}
if {$capture_taps} {
  set capture_flops {}
  dict for {channel pair} $banks {
    dict for {bank inst} $pair {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach flop [flops_through [$output getNet]] { dict set capture_flops [$flop getName] $channel }
      }
    }
  }
  if {[dict size $capture_flops] != 4 * 2 * 64} {
    stage_fail "expected 512 flops behind the banks' read data, found [dict size $capture_flops]"
  }
  dict for {name channel} $capture_flops {
    set sink [$block findInst $name]
    set driver [clock_driver $sink]
    if {$driver ne "" && [$driver findITerm GCLK] ne "NULL"} { set sink $driver }
    dict set capture_channel [$sink getName] $channel
  }
  foreach name [dict keys $capture_channel] {
    set gate [$block findInst $name]
    if {[$gate findITerm GCLK] eq "NULL"} continue
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $capture_flops [[$load getInst] getName]]} {
        stage_fail "clock gate $name also clocks [[$load getInst] getName], which captures no bank output"
      }
    }
  }
  puts "capture taps: [dict size $capture_flops] capture flops behind [dict size $capture_channel] sinks on clk"
}

# sinks by tap: each channel's lanes in a west and an east half, its two banks, and at the east end
# the units beside the channel, those north of it, and the palettes
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} continue
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && [regexp $bank_name_pattern $name -> channel]} {
    dict lappend sinks banks$channel $iterm
    continue
  }
  if {[[$inst getMaster] isBlock] && [regexp $palette_name_pattern $name]} {
    dict lappend sinks palettes $iterm
    continue
  }
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    stage_fail "$name/[[$iterm getMTerm] getName] on clk is neither a register's nor a known macro's clock pin"
  }
  if {[dict exists $capture_channel $name]} {
    dict lappend sinks lanes[dict get $capture_channel $name]_capture $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  if {$x >= $block_urx} {
    set tap [expr {$y > $channel_top ? "east_north" : "east"}]
  } else {
    set channel [expr {min(3, max(0, int(floor(($x - $block_llx) / ($block_urx - $block_llx) * 4))))}]
    set middle [lindex [pin_center [dict get $banks $channel 0] A_CLK] 0]
    set tap [expr {$x < $middle ? "lanes${channel}_west" : "lanes${channel}_east"}]
  }
  dict lappend sinks $tap $iterm
}

# each lane and east tap sits at the middle of its sinks, lane taps within the channel
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + [microns $ix]}]
    set y [expr {$y + [microns $iy]}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
set tap_nets {}
dict for {tap iterms} $sinks {
  if {[string match lanes* $tap]} {
    regexp {lanes(\d)} $tap -> channel
    lassign [centroid $iterms] x y
    set location [list $x [expr {min($channel_top - $pin_keepout, max($channel_bottom + $pin_keepout, $y))}]]
    set node [dict get $nodes $channel]
  } elseif {[string match banks* $tap]} {
    regexp {banks(\d)} $tap -> channel
    set location [list [lindex [pin_center [dict get $banks $channel 0] A_CLK] 0] $channel_middle]
    set node [dict get $nodes $channel]
  } elseif {$tap eq "palettes"} {
    set location [list [lindex [pin_center [dict get $palettes 0] A_CLK] 0] $channel_middle]
    set node [dict get $nodes east]
  } else {
    set location [centroid $iterms]
    set node [dict get $nodes east]
  }
  set tap_net [clock_buffer clock_tap_$tap $tap_master $location $node]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set tap_nets $tap $tap_net
}
if {[llength [$clock_net getITerms]] != 1} { stage_fail "clk still drives [llength [$clock_net getITerms]] pins besides the trunk" }

# trunk cells legal and held
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set trunk_nets [lmap inst $trunk_cells { [[$inst findITerm X] getNet] getName }]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
global_connect
set trunk_built [clock seconds]

# leaf trees under the lane and east taps, behind every clock gate, and the ring clock's own tree;
# the macro taps drive their pins straight, so they are left out
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set leaf_nets [lmap {tap net} $tap_nets { if {[string match banks* $tap] || $tap eq "palettes"} continue; $net getName }]
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set cluster_size 8
clock_tree_synthesis -clk_nets [concat $gated_nets $ring_net] -sink_clustering_size $cluster_size \
  -buf_list $leaf_buffers
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size $cluster_size \
  -buf_list $leaf_buffers
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# Leaf buffers that drive registers alone are sized down, smallest first, as far as the
# slew at their sinks stays within leaf_slew_limit and no sink arrives later than the latest one did,
# so that insertion delay and the taps' balance stay as built. The tree builder sizes its leaves for
# a sharp edge (about 30 ps with buf_16), which costs clock power and buys nothing here.
proc register_sinks {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[$load findITerm GCLK] ne "NULL" || ![[$load getMaster] isSequential] || [[$load getMaster] isBlock]} { return "" }
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  return $pins
}
proc worst_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])} }]
}
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
set leaf_resized {}
if {$leaf_slew_limit > 0} {
  set leaf_goal [latest_arrival [all_registers -clock_pins -clock clk]]
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set pins [register_sinks $inst]
    if {![llength $pins]} continue
    set original [$inst getMaster]
    foreach name $leaf_buffers {
      set master [$db findMaster $name]
      if {[$master getArea] >= [$original getArea]} break
      $inst swapMaster $master
      if {[worst_slew $pins] <= $leaf_slew_limit && [latest_arrival $pins] <= $leaf_goal} {
        dict incr leaf_resized "[$original getName] to $name"
        break
      }
      $inst swapMaster $original
    }
  }
}
set leaves_built [clock seconds]

set summary [open $stage_reports/cts_summary.txt w]
clock_summary $summary "leaf trees" slow
if {[dict size $leaf_resized]} {
  puts $summary "leaf buffers sized down within [format %.3f $leaf_slew_limit] ns of slew: [join [lmap {change count} $leaf_resized { string cat $count " " $change }] {, }]"
}

# tap that feeds a clock pin, up through the leaf tree and the clock gates
proc feeding_tap {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match clock_tap_* [$driver getName]]} { return $driver }
    set iterm [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
  }
  return ""
}
set tap_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
  set tap [feeding_tap [sta::sta_to_db_pin $pin]]
  if {$tap eq ""} { stage_fail "[get_full_name $pin] is fed by no tap" }
  dict lappend tap_pins [$tap getName] $pin
}

# capture flops of the macros on a tap
proc capture_pins {tap} {
  set found {}
  foreach iterm [[[[$::block findInst $tap] findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { set found [concat $found [macro_capture_pins [$iterm getInst]]] }
  }
  return $found
}

# Taps nearer the root are held back by buffers in front of them until every tap's latest sink
# comes within one buffer of the latest overall. Each macro tap is held back until its pins come
# sram_lead before their earliest capture flop: never later, because the bank read path leaves about
# 1.1 ns, and early enough to spare some hold delay at the SRAM inputs within the 0.7 ns of skew.
# The lead is sram_lead of the settings for the banks and palette_lead for the palettes.
set pad_master sg13g2_buf_4
set first_pad_delay 0.2
set pad_limit 16
proc latest {pins} { tcl::mathfunc::max {*}[lmap pin $pins { sink_arrival $pin clk slow }] }
proc earliest {pins} { tcl::mathfunc::min {*}[lmap pin $pins { sink_arrival $pin clk slow }] }
proc pad_tap {tap count {master ""}} {
  if {$master eq ""} { set master $::pad_master }
  set inst [$::block findInst $tap]
  lassign [$inst getLocation] x y
  # a capture tap's pads also feed the bank tap that shares its path
  set loads [get_pins $tap/A]
  if {[dict exists $::shared_taps $tap]} { lappend loads [get_pins [dict get $::shared_taps $tap]/A] }
  for {set k 0} {$k < $count} {incr k} {
    set pad [insert_buffer -buffer_cell $master -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name ${tap}_pad -net_name ${tap}_padded]
    dict lappend ::pads $tap [get_full_name $pad]
  }
}
set pads {}
set pad_delays {}
set lane_taps [lmap tap [dict keys $tap_pins] { if {[string match *_banks* $tap] || [string match *_palettes $tap]} continue; set tap }]
set goal [tcl::mathfunc::max {*}[lmap tap $lane_taps { latest [dict get $tap_pins $tap] }] $tap_goal_floor]
set pad_delay $first_pad_delay
dict for {tap pins} $tap_pins {
  dict set pads $tap {}
}
# rounds of pads in front of the taps of a subset, until none needs another
proc pad_rounds {subset} {
  global tap_pins pads pad_delays pad_delay before targets goal lane_taps palette_lead sram_lead macro_skew_budget pad_limit
  for {set round 0} {$round < 6} {incr round} {
    set added {}
    dict for {tap pins} $tap_pins {
      if {$tap ni $subset} continue
      set now [latest $pins]
      dict set before $tap $now
      set lead [expr {[string match *_palettes $tap] ? $palette_lead : $sram_lead}]
      set target [expr {$tap in $lane_taps ? $goal : max([earliest [capture_pins $tap]] - $lead, $goal - $macro_skew_budget)}]
      dict set targets $tap $target
      set delay [expr {[dict exists $pad_delays $tap] ? [dict get $pad_delays $tap] : $pad_delay}]
      set count [expr {int(floor(($target - $now) / $delay))}]
      set count [expr {min($count, $pad_limit - [llength [dict get $pads $tap]])}]
      if {$count <= 0} continue
      pad_tap $tap $count
      dict set added $tap $count
    }
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement
    dict for {tap count} $added {
      dict set pad_delays $tap [expr {max(0.02, ([latest [dict get $tap_pins $tap]] - [dict get $before $tap]) / $count)}]
    }
    set measured [lsort -real [dict values $pad_delays]]
    set pad_delay [lindex $measured [expr {[llength $measured] / 2}]]
  }
}
set macro_taps [lmap tap [dict keys $tap_pins] { if {$tap in $lane_taps} continue; set tap }]
set shared_taps {}
if {$share_capture_path} {
  # Each bank tap takes its clock where the channel's capture tap does, so that the pads in front
  # of the capture tap feed both, and the banks and their capture flops share the path up to there:
  # the derates of the two sides act only on what follows.
  foreach tap $macro_taps {
    if {![regexp {banks(\d)$} $tap -> channel]} continue
    set capture clock_tap_lanes${channel}_capture
    set input [[$block findInst $tap] findITerm A]
    $input disconnect
    $input connect [[[$block findInst $capture] findITerm A] getNet]
    dict set shared_taps $capture $tap
  }
  detailed_placement
  estimate_parasitics -placement
  # the trunk lost the bank taps' load, so the goal is taken again
  set goal [tcl::mathfunc::max {*}[lmap tap $lane_taps { latest [dict get $tap_pins $tap] }] $tap_goal_floor]
  pad_rounds $lane_taps
} else {
  pad_rounds [dict keys $tap_pins]
}

# Tap trim (a grade's setting): pads come in steps of one buffer, about 0.12 ns, and leave each tap up
# to a step short of its target. The trim then sizes each tap's own buffer and the pad in front of
# it (the nearest), and keeps the pair whose arrival comes nearest its target from the side that is
# safe: the lane taps (capture taps among them) at or below the goal, giving up a pad where sizing is
# not enough, and the bank and palette taps at or above their target, taking a pad where it is not,
# which is also held to no earlier than macro_skew_budget before the goal, so that the macros'
# lead does not widen the skew. The capture taps go first, since the banks' targets follow them.
proc size_and_measure {tap pad tap_master pad_master pins} {
  [$::block findInst $tap] swapMaster [$::db findMaster $tap_master]
  if {$pad ne ""} { [$::block findInst $pad] swapMaster [$::db findMaster $pad_master] }
  latest $pins
}
proc remove_pad {tap} {
  set name [lindex [dict get $::pads $tap] end]
  set pad [$::block findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $pad} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  dict set ::pads $tap [lrange [dict get $::pads $tap] 0 end-1]
}
proc trim_tap {tap side target {tries 2}} {
  set pins [dict get $::tap_pins $tap]
  set pad [lindex [dict get $::pads $tap] end]
  set tap_inst [$::block findInst $tap]
  set original [list [[$tap_inst getMaster] getName] \
    [expr {$pad eq "" ? "" : [[[$::block findInst $pad] getMaster] getName]}]]
  set best ""
  set best_arrival ""
  foreach tap_master $::trim_tap_masters {
    foreach pad_master [expr {$pad eq "" ? {""} : $::trim_pad_masters}] {
      set arrival [size_and_measure $tap $pad $tap_master $pad_master $pins]
      set ok [expr {$side eq "below" ? $arrival <= $target : $arrival >= $target}]
      if {!$ok} continue
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best [list $tap_master $pad_master]
        set best_arrival $arrival
      }
    }
  }
  if {$best eq ""} {
    size_and_measure $tap $pad {*}$original $pins
    # a lane tap that no sizing brings down to the goal gives up its nearest pad and is tried again
    if {$side eq "below" && $tries > 1 && $pad ne ""} {
      remove_pad $tap
      estimate_parasitics -placement
      return [trim_tap $tap $side $target [expr {$tries - 1}]]
    }
    # a macro tap that no sizing brings up to its target takes one more pad and is tried again
    if {$side eq "above" && $tries > 1 && [llength [dict get $::pads $tap]] < $::pad_limit} {
      pad_tap $tap 1
      estimate_parasitics -placement
      return [trim_tap $tap $side $target [expr {$tries - 1}]]
    }
    set best $original
  }
  size_and_measure $tap $pad {*}$best $pins
  return [list {*}$best [latest $pins]]
}
proc trim_captures {} {
  foreach tap [lsort $::lane_taps] {
    dict set ::trims $tap [trim_tap $tap below $::goal]
  }
}
proc trim_macros {} {
  foreach tap [lsort $::macro_taps] {
    set lead [expr {[string match *_palettes $tap] ? $::palette_lead : $::sram_lead}]
    set target [expr {max([earliest [capture_pins $tap]] - $lead, $::goal - $::macro_skew_budget)}]
    dict set ::targets $tap $target
    dict set ::trims $tap [trim_tap $tap above $target]
  }
}
set trims {}
if {$share_capture_path} {
  # the capture taps trimmed, the bank taps padded behind the shared point and trimmed
  if {$trim_taps} { trim_captures }
  pad_rounds $macro_taps
  if {$trim_taps} { trim_macros }
  detailed_placement
  estimate_parasitics -placement
} elseif {$trim_taps} {
  trim_captures
  trim_macros
  detailed_placement
  estimate_parasitics -placement
} elseif {$trim_macro_taps_below} {
  # each bank and palette tap sized, with its nearest pad, to come nearest its target from below
  # (measured before legalization, which moved them by 2 ps at most in the compact), since the pads
  # leave it up to a step short and its SRAM pins are the earliest sinks that set the skew
  foreach tap [lsort $macro_taps] {
    set lead [expr {[string match *_palettes $tap] ? $palette_lead : $sram_lead}]
    set target [expr {max([earliest [capture_pins $tap]] - $lead, $goal - $macro_skew_budget)}]
    dict set targets $tap $target
    dict set trims $tap [trim_tap $tap below $target 1]
  }
  detailed_placement
  estimate_parasitics -placement
}
set pad_cells [concat {*}[dict values $pads]]
set_dont_touch [concat [lmap inst $trunk_cells { $inst getName }] $pad_cells]
set balanced [clock seconds]
clock_summary $summary "balanced taps" slow
foreach tap [lsort [dict keys $tap_pins]] {
  puts $summary [format "  %-26s %4d sinks, %2d pads, arrivals %.3f to %.3f ns, target %.3f ns%s" $tap \
    [llength [dict get $tap_pins $tap]] [llength [dict get $pads $tap]] [earliest [dict get $tap_pins $tap]] \
    [latest [dict get $tap_pins $tap]] [dict get $targets $tap] \
    [expr {[dict exists $trims $tap] ? ", trimmed to [lrange [dict get $trims $tap] 0 1]" : ""}]]
}
timing_summary $summary "before repair"

# setup at the slow corner, then hold with delay cells; the margin covers the SRAM inputs, whose
# hold needs about 0.4 ns at the fast corner
set hold_margin 0.1
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement
set repaired [clock seconds]

timing_summary $summary "after repair"
clock_summary $summary "after repair" slow
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr hold_cells }
}
puts $summary "delay cells: $hold_cells"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $stage_reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $stage_reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_reports/cts_limits.rpt
report_cts -out_file $stage_reports/cts_tree.rpt

if {[catch {check_placement -verbose -report_file_name $stage_reports/cts_placement.rpt} message]} {
  stage_fail "check_placement: $message"
}

write_db $build/cts.odb.next
write_def $build/cts.def
file rename -force $build/cts.odb.next $build/cts.odb

puts $summary [format "run time: trunk and taps %d s, leaf trees %d s, tap balance %d s, repair %d s, checks and writes %d s" \
  [expr {$trunk_built - $started}] [expr {$leaves_built - $trunk_built}] [expr {$balanced - $leaves_built}] \
  [expr {$repaired - $balanced}] [expr {[clock seconds] - $repaired}]]
close $summary
