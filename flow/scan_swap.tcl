# Every flop becomes a scan flop with its shift enable on scan_en. The scan cell has two more pins
# than the flop, which swapMaster refuses, so each flop is made anew under its own name.
set scan_cell [$db findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set left [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq $scan_master || [string match *gcp* [$master getName]]} continue
  $inst getName
}]
if {[llength $left]} { stage_fail "flops left without scan: [lrange $left 0 9]" }
puts "scan swap: $swapped flops"
