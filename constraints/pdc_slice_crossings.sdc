set ring_payload [get_cells {u_ring_node.held_addr_q* u_ring_node.held_write_q* u_ring_node.held_data_q*}]
set core_capture [get_cells {u_ring_bridge.command_addr_q* u_ring_bridge.command_write_q* u_ring_bridge.command_data_q*}]

# ring to core: payload held from a ring cycle before req until ack falls, taken after req is synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_payload -to $core_capture
# no hold check between the two clocks
set_false_path -hold -from $ring_payload -to $core_capture

# ring to core: req into the first stage of its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring_node.req_q*] \
  -to [get_cells u_ring_bridge.u_req_sync.stage1_q*]
# no hold check between the two clocks
set_false_path -hold -from [get_cells u_ring_node.req_q*] -to [get_cells u_ring_bridge.u_req_sync.stage1_q*]

# core to ring: ack into the first stage of its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring_bridge.ack_q*] \
  -to [get_cells u_ring_node.u_ack_sync.stage1_q*]
# no hold check between the two clocks
set_false_path -hold -from [get_cells u_ring_bridge.ack_q*] -to [get_cells u_ring_node.u_ack_sync.stage1_q*]

# core to ring: core_ready into the first stage of its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring_bridge.core_ready_q*] \
  -to [get_cells u_ring_node.u_ready_sync.stage1_q*]
# no hold check between the two clocks
set_false_path -hold -from [get_cells u_ring_bridge.core_ready_q*] -to [get_cells u_ring_node.u_ready_sync.stage1_q*]

# core to ring: read data loaded before ack rises, taken after ack is synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_ring_bridge.read_data_q*] \
  -to [get_cells u_ring_node.reply_data_q*]
# no hold check between the two clocks
set_false_path -hold -from [get_cells u_ring_bridge.read_data_q*] -to [get_cells u_ring_node.reply_data_q*]

# core reset: asynchronous input into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.stage*]
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.stage*]
# ring reset: asynchronous input into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage*]
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage*]
