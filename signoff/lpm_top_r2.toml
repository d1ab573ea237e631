include = ["signoff/lpm_top.limits.toml", "build/lpm_top/floorplan/power_sources.toml"]
design = "designs/lpm_top_r2.json"

# the lane's views, layout and sign-off run after the kit update's ECO
[vars]
lane_views = "build/lpm_lane/views_kit"
lane_gds = "build/lpm_lane/kit_final/lpm_lane.gds"
lane_report = "build/signoff/lpm_lane_kit/report.json"

# the top implemented again from synthesis of the patched RTL on the updated kit, that synthesis the reference
[files]
synth = "build/r2/synth/lpm_top.v"
def = "build/lpm_top/r2_final/lpm_top.def"
gds = "build/lpm_top/r2_final/lpm_top.gds"

# the kit update's wire capacitance, by its scaled extraction rules at every corner
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# the kit update's floorplan and bump straps
[frozen]
start = "build/lpm_top/kit_final/lpm_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "The top is implemented again from synthesis in the kit update's floorplan and keeps that top's ports, pins, pin order and outline, and its bump straps on M8 and M9 with their vias. Every standard cell is new, so the placement, netlist, logic and clock-tree kinds would fail by design. The project's own layout check compares the lanes' origins and orientations, the M1 and M2 rails, the M7 connectors and the feed points with the kit update's top instead."

[[mode]]
name = "func"
sdc = ["constraints/lpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top/shift.sdc"]

# the functional budgets stand in shift too, where the period is 10 ns
[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "lpm_lane"
lef = "$lane_views/lpm_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/lpm_lane_SS.lib", typical = "$lane_views/lpm_lane_TT.lib", fast = "$lane_views/lpm_lane_FF.lib" }
report = "$lane_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_fifo.rd_gray", "u_cfg_fifo.wr_gray", "u_res_fifo.rd_gray", "u_res_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_fifo.u_rd_flush.req", "u_cfg_fifo.u_rd_flush.ack", "u_cfg_fifo.u_rd_flush.phase", "u_cfg_fifo.u_rd_flush.ack_phase", "u_cfg_fifo.u_wr_flush.req", "u_cfg_fifo.u_wr_flush.ack", "u_cfg_fifo.u_wr_flush.phase", "u_cfg_fifo.u_wr_flush.ack_phase", "u_res_fifo.u_rd_flush.req", "u_res_fifo.u_rd_flush.ack", "u_res_fifo.u_rd_flush.phase", "u_res_fifo.u_rd_flush.ack_phase", "u_res_fifo.u_wr_flush.req", "u_res_fifo.u_wr_flush.ack", "u_res_fifo.u_wr_flush.phase", "u_res_fifo.u_wr_flush.ack_phase"]
reason = "flush request and acknowledge levels of the four-phase handshake and their phases, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_fifo.storage", "u_res_fifo.storage"]
reason = "FIFO words, read only where the synchronized write pointer shows them written and stable"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core.u_sync.sync_stage", "u_rst_mgmt.u_far_sync.sync_stage"]
reason = "the core reset pin, asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mgmt_n"]
to = ["u_rst_mgmt.u_sync.sync_stage", "u_rst_core.u_far_sync.sync_stage"]
reason = "the management reset pin, asserted asynchronously and released through the reset synchronizer of each domain"
