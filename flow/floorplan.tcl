source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
load_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# cell areas from the netlist; the count store's share from the build that kept the hierarchy
set cell_area 0.0
set macro_area 0.0
set store_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match $store_instance.* [$inst getName]] && [$master getName] in $flop_masters} { incr store_flops }
}
set file [open $::env(UNIT_AREAS)]
set unit_areas [read $file]
close $file
set store_share [expr {[dict get $unit_areas $store_instance] / [tcl::mathop::+ {*}[dict values $unit_areas]]}]
set store_area [expr {$store_share * $cell_area}]
set flop_growth [expr {[microns [[$db findMaster $scan_master] getWidth]] - [microns [[$db findMaster [lindex $flop_masters 0]] getWidth]]}]
set flop_growth [expr {$flop_growth * $row_height}]

# outline: core area from cells and macros at the starting utilization, 1.5 wide
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
# the frozen outline where the settings hold one (flow/settings.tcl), whatever the netlist adds up to
if {[info exists fixed_core_size]} { lassign $fixed_core_size core_width core_height }
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# channel between the strips, sized for the count store's logic after scan and hold repair
set bank_master_width [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]
set column_pitch [expr {ceil(($bank_master_width + $column_gap) / $site_width) * $site_width}]
set block_width [expr {3 * $column_pitch + $bank_master_width}]
set channel_area [expr {$store_area + $store_flops * $flop_growth + 8 * $pin_band_area_per_bank}]
set channel_height [expr {$channel_area / ($block_width * $channel_density) + 2 * $pin_keepout}]
if {[info exists fixed_channel_height]} { set channel_height $fixed_channel_height }

source flow/macros.tcl
source flow/pins.tcl

# rows around the macros
cut_rows -halo_width_x $side_keepout -halo_width_y $pin_keepout

# one tie cell for each tied pin, beside it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# scan flops go in before the grid
source flow/scan_swap.tcl

# kept nets stay through repair, marked after the swap, which remakes the flops on them
set kept_nets {}
foreach pattern $kept_net_patterns {
  set kept_nets [concat $kept_nets [get_nets -quiet $pattern]]
}
if {![llength $kept_nets]} { stage_fail "no kept nets in the netlist" }
set_dont_touch $kept_nets

source flow/grid.tcl

# outline and macros
set lines [list \
  [format "cell area %.0f um2, macro area %.0f um2, count store %.0f um2 with %d flops" \
    $cell_area $macro_area $store_area $store_flops] \
  [format "die 0 0 %.2f %.2f, core %.2f %.2f %.2f %.2f" $die_urx $die_ury $core_llx $core_lly $core_urx $core_ury] \
  [format "channel %.2f um high from %.2f to %.2f" [expr {$channel_top - $channel_bottom}] $channel_bottom $channel_top]]
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend lines [format "%-48s %s %8.2f %8.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
set summary [open $reports/floorplan.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

write_db $build/floorplan.odb.next
write_def $build/floorplan.def
file rename -force $build/floorplan.odb.next $build/floorplan.odb
