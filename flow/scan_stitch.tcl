proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# port that clocks a pin: back through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

# chain order: bands of rows from south to north, west to east and back in turn
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# a chain must not end on a synchronizer's first stage: such a flop goes one place back
proc settle_end {chain first_stages} {
  set last [lindex $chain end]
  if {$last ni $first_stages} { return $chain }
  for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
    if {[lindex $chain $k] ni $first_stages} {
      set flop [lindex $chain $k]
      return [concat [lreplace $chain $k $k] [list $flop]]
    }
  }
  stage_fail "a chain holds only synchronizer first stages"
}

proc remove_tie {net} {
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && $driver ne ""} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set input [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $input
    set input [[$flop findITerm Q] getNet]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $input
  if {$tie ne "NULL"} { remove_tie $tie }
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  stage_fail "scan flops clocked from [dict keys $domains], expected clk and ring_clk alone"
}

# first stages by name, and any flop loaded straight from a flop of the other clock
set first_stages {}
dict for {domain flops} $domains {
  foreach flop $flops {
    set source [driver_of [[$flop findITerm D] getNet]]
    set foreign [expr {$source ne "" && [[[$source getInst] getMaster] getName] in $scan_masters
      && [clock_port [[[$source getInst] findITerm CLK] getNet]] ne $domain}]
    if {$foreign || [string match $sync_first_stage_pattern [$flop getName]]} { lappend first_stages $flop }
  }
}

# eight balanced core chains in strips from west to east, one ring chain
set core [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} \
  [dict get $domains clk]]
set count [llength $core]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$chain * $count / $core_chains}]
  set to [expr {($chain + 1) * $count / $core_chains - 1}]
  set flops [settle_end [serpentine [lrange $core $from $to] 40.0] $first_stages]
  stitch $flops $chain
  puts $report "chain $chain clk [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
set flops [settle_end [serpentine [dict get $domains ring_clk] 40.0] $first_stages]
stitch $flops $core_chains
puts $report "chain $core_chains ring_clk [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
puts $report "synchronizer first stages kept off chain ends: [llength $first_stages]"
close $report
