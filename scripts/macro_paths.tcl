# Worst setup slack (slow corner) and hold slack (fast corner) of each class of macro path, from a
# netlist, its parasitics at both corners and the functional constraints, in sta.
# Environment: NETLIST, SPEF_SLOW, SPEF_FAST, SDC; PDK_ROOT and FLOW_HOME as for the flow.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank RM_IHPSG13_1P_2048x64_c2_bm_bist
set palette RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${bank}_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${palette}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${bank}_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${palette}_fast_1p32V_m55C.lib
read_verilog $::env(NETLIST)
link_design pdc_slice
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} { return "tied" }
  format %.3f [get_property [lindex $paths 0] slack]
}
set banks [get_cells -hierarchical -filter "ref_name == $bank"]
set palettes [get_cells -hierarchical -filter "ref_name == $palette"]
puts [format "%-34s %10s %10s" "macro path" "setup ns" "hold ns"]
foreach {label macros} [list bank $banks palette $palettes] {
  foreach {what pins} {
    "read data out" {A_DOUT*}
    "address in" {A_ADDR*}
    "write data in" {A_DIN*}
    "bit mask in" {A_BM*}
    "enables in" {A_MEN A_WEN A_REN}
  } {
    set found {}
    foreach macro $macros {
      foreach pattern $pins {
        set found [concat $found [get_pins -quiet [get_full_name $macro]/$pattern]]
      }
    }
    if {$what eq "read data out"} {
      set args [list -through $found]
    } else {
      set args [list -to $found]
    }
    puts [format "%-34s %10s %10s" "$label $what" [worst max slow {*}$args] [worst min fast {*}$args]]
  }
}
set captured [get_cells -hierarchical *captured*]
puts [format "%-34s %10s %10s" "bank capture flop onwards" [worst max slow -from $captured] [worst min fast -from $captured]]
puts [format "%-34s %10.3f %10.3f" "all paths" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
