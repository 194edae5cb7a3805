kind = "block"
kit = "asap7"
cells = 28000
related_clocks = [["core_clk", "axil_clk"]]

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.886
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

[[timing.port]]
name = ["s_lit_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_enc_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_block"
max = 512

[[goal]]
figure = "die_area_um2"
max = 274260.0

[[goal]]
figure = "power_mw"
max = 243.0
