kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x64 = 4.0

[timing]
max_delay_ns = 0.9697

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "os_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cancel_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_order_rate_pct"
min = 100

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 8

# Outline at RTL freeze: 52% starting utilization of the frozen netlist at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 33833
