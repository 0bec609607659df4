# Limits of the top level, from the specification
kind = "block"
kit = "asap7"
cells = 54000                  # twice the 27,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.1              # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The memories stand inside the hardened slices, whose limits give their power (4 mW and
# 2 mW); the top counts each slice with its own run's power.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tod_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tod_time*"
modes = ["func"]
input_ns = [0.0, 1.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_min_line_rate_pct"
min = 99.9

[[goal]]
figure = "bench_max_latency_cycles"
max = 16
