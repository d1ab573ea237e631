include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"

[files]
synth = "build/lpm_top/synth/lpm_top.v"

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
lef = "build/lpm_lane/views/lpm_lane.lef"
lib = { slow = "build/lpm_lane/views/lpm_lane_SS.lib", typical = "build/lpm_lane/views/lpm_lane_TT.lib", fast = "build/lpm_lane/views/lpm_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after global placement"
