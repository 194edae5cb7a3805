kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 28576.0

[[goal]]
figure = "power_mw"
max = 29.3
