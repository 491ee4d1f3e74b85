proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }

# core clock and reset at the southwest corner
set clock_y [expr {$core_lly + $corner_pin_offset}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$clock_y + 4.2}]] -force_to_die_boundary

# The frozen pins where the settings name them: every signal pin at its place in the base's abstract.
if {$fixed_pins ne ""} {
  source $fixed_pins
} else {
  # increment link on the west edge at the channel, widened to its pin count if needed
  set increment_pins [concat [port_names inc_valid] [port_names inc_data*] [port_names inc_credit] [port_names inc_active]]
  set track_pitch 0.42
  set needed [expr {([llength $increment_pins] + 2) * $pin_spacing_tracks * $track_pitch}]
  set middle [expr {($channel_bottom + $channel_top) / 2.0}]
  set half [expr {max($channel_top - $channel_bottom, $needed) / 2.0}]
  set_io_pin_constraint -pin_names $increment_pins \
    -region left:[expr {$middle - $half}]-[expr {$middle + $half}]

  # tile stream on the east edge at the channel
  set tile_pins [concat [port_names tile_*]]
  set_io_pin_constraint -pin_names $tile_pins -region right:$channel_bottom-$channel_top

  # ring on the north edge, east part, over the palettes
  set ring_pins [concat [port_names ring_*]]
  set_io_pin_constraint -pin_names $ring_pins -region top:$palette_x-[expr {$core_urx - $corner_pin_offset}]

  # scan on the south edge, east of the bank strips
  set scan_pins [concat [port_names scan_*]]
  set_io_pin_constraint -pin_names $scan_pins \
    -region bottom:[expr {$block_urx + $side_keepout}]-[expr {$core_urx - $corner_pin_offset}]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $corner_pin_offset
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} { stage_fail "ports without a pin: $unplaced" }
