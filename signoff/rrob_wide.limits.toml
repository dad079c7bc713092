kind = "block"
kit = "asap7"
cells = 96000

[timing]
max_slew_ns = 0.080

# wide outline of the 1 GHz grade: the corner, derates and grade limits of the 900 MHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west and east budgets keep their share of the period: 55 and 50% west, 40% east
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cmd_*", "ret_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_release_beats_per_cycle"
min = 0.888888

[[goal]]
figure = "bench_return_latency_cycles"
max = 8

[[goal]]
figure = "bench_command_latency_cycles"
max = 5

# the second SoC's slot: 1.5 times as wide as tall, in the area of the tall outline
[[goal]]
figure = "die_area_um2"
max = 35700

[[goal]]
figure = "die_width_um"
max = 231.40

[[goal]]
figure = "die_height_um"
max = 154.25
