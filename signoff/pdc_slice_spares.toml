include = ["signoff/pdc_slice.limits.toml", "signoff/pdc_slice_feeds.toml"]
name = "pdc_slice_spares"
design = "design_eco.json"

[files]
synth = "build/eco/rev2/synth.v"
def = "build/eco/spares/final.def"
gds = "build/eco/spares/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"]
# the kit's views: the flow platform's copy of the bank view misstates the DOUT capacitance limit
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
# the kit's views, as for the banks
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pdc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift, scan_mode holds the reset synchronizers' outputs released and rst_n and ring_rst_n are held high, since the synchronizers' first two flops sit on the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q", "u_ring_bridge.ack_q", "u_ring_bridge.core_ready_q"]
reason = "four-phase request and acknowledge of the register crossing, and the core's ready status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr_q", "u_ring_node.held_write_q", "u_ring_node.held_data_q"]
reason = "ring access held from a ring cycle before the request rises until the acknowledge falls; the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.read_data_q"]
reason = "read data loaded before the acknowledge rises and held until the next access; the ring side loads it only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["inc_data[29]", "inc_data[30]", "inc_data[31]", "inc_data[61]", "inc_data[62]", "inc_data[63]", "inc_data[93]", "inc_data[94]", "inc_data[95]", "inc_data[125]", "inc_data[126]", "inc_data[127]"]
reason = "reserved bits [31:29] of each flit lane, which the link format leaves for later use and the slice ignores"

[frozen]
start = "build/release_1.4/build/eco/spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "the core reset mend is a change in metal alone on release 1.4's spare-cell revision"

# spare-cell revision's own goals: ECO 2's function, and no existing instance moved, removed or resized
[[goal]]
figure = "bench_eco_sweep_cycles"
max = 16389

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
