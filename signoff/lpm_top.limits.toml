kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_mgmt"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_snapshot_cycles"
max = 135000

[[goal]]
figure = "die_area_um2"
max = 132535
