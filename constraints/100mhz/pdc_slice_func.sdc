set core_period 10.0
set ring_period 50.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# no scan shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode off in functional mode: reset synchronizers and SRAM enables work
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# increment link
set_input_delay {*}$core_outside -max 4.6 [get_ports {inc_valid inc_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {inc_valid inc_data[*]}]
set_output_delay {*}$core_outside -max 4.6 [get_ports {inc_credit inc_active}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {inc_credit inc_active}]

# tile stream
set_input_delay {*}$core_outside -max 5.7 [get_ports tile_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tile_ready]
set_output_delay {*}$core_outside -max 5.7 [get_ports {tile_valid tile_data[*] tile_last tile_frame}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tile_valid tile_data[*] tile_last tile_frame}]

# ring
set_input_delay {*}$ring_outside -max 22.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 22.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, at 40% of the period of each chain's clock
set core_scan [expr {0.4 * $core_period}]
set ring_scan [expr {0.4 * $ring_period}]
set core_chain_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay {*}$core_outside -max $core_scan [get_ports [concat scan_en scan_mode $core_chain_ports]]
set_input_delay {*}$core_outside -min 0.0 [get_ports [concat scan_en scan_mode $core_chain_ports]]
set_input_delay {*}$ring_outside -max $ring_scan -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_outside -max $ring_scan [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max $core_scan [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_chain_outputs]
set_output_delay {*}$ring_outside -max $ring_scan [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# crossings and asynchronous resets
set crossing_bound $core_period
source [file join [file dirname [info script]] .. pdc_slice_crossings.sdc]
