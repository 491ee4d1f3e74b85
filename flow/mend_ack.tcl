source flow/backend_load.tcl

# The core reset mend in metal alone: the ring bridge's ack flop takes its clear pin off its tie and
# onto the synchronized core reset (specification, Resets), on the branch of that reset's buffer tree
# nearest to it. No cell is added, removed, moved or resized. The two nets whose pins change lose
# their wires here; flow/eco_metal_route.tcl routes them with every other wire held.
set eco $::env(ECO)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set summary [open $stage_reports/${eco}_summary.txt w]

proc master_name {inst} { [$inst getMaster] getName }
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the ack flop, whose clear is tied off while its reset is a synchronous one
set found {}
foreach inst [$block getInsts] {
  if {[string match {u_ring_bridge.ack_q*} [$inst getName]] && [[$inst getMaster] isSequential]} { lappend found $inst }
}
if {[llength $found] != 1} { stage_fail "expected one ack flop of the ring bridge, found [llength $found]" }
set flop [lindex $found 0]
set clear [$flop findITerm RESET_B]
if {$clear eq "NULL"} { stage_fail "[$flop getName] ([master_name $flop]) has no RESET_B" }
set tie_net [$clear getNet]
set tie [driver_of $tie_net]
if {$tie eq "" || ![string match sg13g2_tiehi* [master_name [$tie getInst]]]} {
  stage_fail "[$flop getName]/RESET_B is not on a tie-high cell's net"
}

# the synchronized core reset: the clear net of the bridge's request synchronizer, followed up
# through buffers to the net that the reset synchronizer's gate drives, and down through every buffer
set sync {}
foreach inst [$block getInsts] {
  if {[string match {u_ring_bridge.u_req_sync.stage1_q*} [$inst getName]] && [[$inst getMaster] isSequential]} { lappend sync $inst }
}
if {[llength $sync] != 1} { stage_fail "expected one first stage of the bridge's request synchronizer, found [llength $sync]" }
set root [[[lindex $sync 0] findITerm RESET_B] getNet]
for {set depth 0} {$depth < 32} {incr depth} {
  set driver [driver_of $root]
  if {$driver eq "" || ![string match sg13g2_buf_* [master_name [$driver getInst]]]} break
  set root [[[$driver getInst] findITerm A] getNet]
}
set root_driver [driver_of $root]
if {$root_driver eq ""} { stage_fail "no driver of the core reset" }
set tree {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [master_name $inst]]} { lappend queue [[$inst findITerm X] getNet] }
  }
}

# the branch with a clear pin nearest to the ack flop's, among those that stay within the kit's
# fanout limit of 8 with one more load
lassign [$clear getAvgXY] - fx fy
set best ""
set best_distance ""
foreach net $tree {
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
  if {$loads >= 8} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "RESET_B"} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
}
if {$best eq ""} { stage_fail "the core reset's tree has no clear pin on a branch with room for one more load" }

set instances [llength [$block getInsts]]
$clear disconnect
$clear connect $best
puts $summary [format "%s: %s/RESET_B from %s (%s) to %s of the core reset (root %s, driven by %s; %d nets in its tree), %.1f um from the nearest clear pin on it" \
  $eco [$flop getName] [$tie_net getName] [[$tie getInst] getName] [$best getName] [$root getName] \
  [[$root_driver getInst] getName] [llength $tree] [microns $best_distance]]
# the flop's own tie cell keeps its net, which is left with no load and no wire (a net with its
# driver alone; the cell stays in the netlist, connected)
set tie_loads [expr {[llength [$tie_net getITerms]] - 1}]
set tie_name [$tie_net getName]
if {$tie_loads == 0} {
  if {[$tie_net getWire] ne "NULL"} { odb::dbWire_destroy [$tie_net getWire] }
  puts $summary "$eco: $tie_name keeps its driver [[$tie getInst] getName] alone, with no load and no wire"
} else {
  puts $summary "$eco: loads left on $tie_name: $tie_loads"
}
if {[llength [$block getInsts]] != $instances} { stage_fail "the instance count changed" }
puts $summary "$eco: instances added 0, removed 0, moved 0, resized 0"

# the two nets lose their wires; every other wire stays
set touched [list [$best getName]]
if {$tie_loads > 0} { lappend touched $tie_name }
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $summary "$eco: nets rerouted [llength $touched]"
close $summary
set file [open $build/touched.txt w]
puts $file [join $touched \n]
close $file
write_def $build/edited.def
