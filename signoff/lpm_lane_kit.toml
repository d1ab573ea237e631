include = "signoff/lpm_lane.limits.toml"
design = "designs/lpm_lane.json"

# the kit update's ECO on the frozen lane; the ECO keeps the function, so the synthesized netlist stays the reference
[files]
synth = "build/lpm_lane/synth/lpm_lane.v"
def = "build/lpm_lane/kit_final/lpm_lane.def"
gds = "build/lpm_lane/kit_final/lpm_lane.gds"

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

[frozen]
start = "build/lpm_lane/final/lpm_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update's ECO rebuilds the banned cells of the signed-off lane from allowed ones and routes it again, with the clock tree's cells locked in their places, and keeps its ports, pins, outline and clock tree"

[[mode]]
name = "func"
sdc = ["constraints/lpm_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_lane/shift.sdc"]

# every lane port meets a top register through the channel; the design plan's
# timing section splits the period between the two levels
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after global placement"
