include = "signoff/lpm_lane.limits.toml"
design = "designs/lpm_lane.json"

# the final layout goes to sign-off as DEF, which its own OpenROAD reads
[files]
synth = "build/lpm_lane/synth/lpm_lane.v"
def = "build/lpm_lane/final/lpm_lane.def"
gds = "build/lpm_lane/final/lpm_lane.gds"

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
