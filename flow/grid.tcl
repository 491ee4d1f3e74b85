# supply nets of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails joined straight to TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins. The pitch leaves about nine Metal5 tracks
# in ten free for signals that cross the strips, and the offset puts a VDD strap within 36 um of
# both edges, so both the short VDD! pins and the VDDARRAY! pins are crossed in R0 and MX.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -starts_with POWER
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt} message]} {
    stage_fail "power grid of $net: $message"
  }
}
