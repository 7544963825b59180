kind = "block"
kit = "asap7"
cells = 24000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.0294]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 8.0

[[goal]]
figure = "die_area_um2"
max = 15300
