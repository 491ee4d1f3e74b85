# Timing figures of a routed layout with one corner's parasitics, in a session of that corner alone
# as sign-off has it: worst setup and hold slack, the worst slew at the SRAMs' data, address and
# enable inputs, and the SPEF's total capacitance. Run once with the flow's parasitics and once
# with sign-off's to compare them on the same layout.
# Environment: DEF, SPEF, CORNER (slow or fast), SDC, LABEL; PDK_ROOT and FLOW_HOME as for the flow.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
lassign $suffix cell_suffix macro_suffix

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# total capacitance as the SPEF states it, in pF
set handle [open $::env(SPEF)]
set scale 1.0
set total 0.0
set nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set scale [expr {$value * [dict get {PF 1.0 FF 1e-3 NF 1e3} [string toupper $unit]]}]
  } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> capacitance]} {
    set total [expr {$total + $capacitance * $scale}]
    incr nets
  }
}
close $handle
if {$nets == 0} { puts "no *D_NET in $::env(SPEF)"; exit 1 }

# worst slew at an SRAM input that is not its clock
set worst_slew 0.0
set worst_pin ""
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  foreach cell [get_cells -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} continue
      if {![llength [get_nets -quiet -of_objects $pin]]} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} { puts "no slew at [get_full_name $pin]"; exit 1 }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
if {$worst_pin eq ""} { puts "no SRAM input found"; exit 1 }

puts [format "%s %s: setup WNS %.4f ns, hold WNS %.4f ns, worst SRAM input slew %.4f ns (%s), %d nets, total capacitance %.2f pF" \
  $::env(LABEL) $corner [worst_slack -max] [worst_slack -min] $worst_slew $worst_pin $nets $total]
