proc snap_up {value origin step} { expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step} }
proc snap_down {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# banks by channel and bank, palettes by channel
set banks {}
set palettes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp $bank_name_pattern [$inst getName] -> channel bank]} {
      stage_fail "bank [$inst getName] has no channel and bank in its name"
    }
    dict set banks $channel $bank $inst
  } elseif {$master eq $palette_master} {
    if {![regexp $palette_name_pattern [$inst getName] -> channel]} {
      stage_fail "palette [$inst getName] has no channel in its name"
    }
    dict set palettes $channel $inst
  } elseif {[[$inst getMaster] isBlock]} {
    stage_fail "unexpected macro [$inst getName] of $master"
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3} || [lsort [dict keys $palettes]] ne {0 1 2 3}} {
  stage_fail "expected two banks and one palette for each of channels 0 to 3"
}
set macro_insts [concat {*}[lmap {channel pair} $banks { dict values $pair }] [dict values $palettes]]

# bank strips: channel c in column c from the west, bank 0 north in R0 and bank 1 south in MX,
# both pin edges facing the channel
set block_llx [expr {$core_llx + $west_margin}]
set south_y $core_lly
set channel_bottom [expr {$south_y + $bank_height}]
set north_y [snap_up [expr {$channel_bottom + $channel_height}] $core_lly $row_height]
set channel_top $north_y
set block_urx [expr {$block_llx + $block_width}]
foreach channel {0 1 2 3} {
  set x [expr {$block_llx + $channel * $column_pitch}]
  place_fixed [dict get $banks $channel 0] $x $north_y R0
  place_fixed [dict get $banks $channel 1] $x $south_y MX
}
if {$north_y + $bank_height > $core_ury - $north_room} {
  stage_fail "the bank strips and channel leave under $north_room um for the ring at the north edge"
}

# palettes at the east end, beside the channel: channels 0 and 1 north, 2 and 3 south. The inner
# two face the channel; the outer two face away from it, because an outer pin edge facing the
# inner palette's back left a 38 um gap for both the pins' wires and their logic, which overflowed.
set palette_width [microns [[$db findMaster $palette_master] getWidth]]
set palette_height [microns [[$db findMaster $palette_master] getHeight]]
set palette_x [snap_down [expr {$core_urx - $palette_width}] $core_llx $site_width]
if {$palette_x - $block_urx - 2 * $side_keepout < $east_logic_min} {
  stage_fail "under $east_logic_min um between the bank strips and the palettes"
}
set inner_north $north_y
set outer_north [snap_up [expr {$inner_north + $palette_height + $palette_gap}] $core_lly $row_height]
set inner_south [snap_down [expr {$channel_bottom - $palette_height}] $core_lly $row_height]
set outer_south [snap_down [expr {$inner_south - $palette_gap - $palette_height}] $core_lly $row_height]
place_fixed [dict get $palettes 0] $palette_x $inner_north R0
place_fixed [dict get $palettes 1] $palette_x $outer_north MX
place_fixed [dict get $palettes 2] $palette_x $inner_south MX
place_fixed [dict get $palettes 3] $palette_x $outer_south R0
