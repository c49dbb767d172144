kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.8

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Fast grade: 1.15 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

# Same outline as release 1.0: 104.000 x 98.820 um
[[goal]]
figure = "die_area_um2"
min = 10250
max = 10305
