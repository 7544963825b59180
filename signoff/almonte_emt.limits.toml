kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "lkp_req_*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "lkp_rsp_*"
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_lookups_per_16_cycles"
min = 15.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 203000
