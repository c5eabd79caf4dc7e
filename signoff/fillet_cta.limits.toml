# Fillet-CTA revision A (base): limits from the specification
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.0, fakeram7_256x34 = 1.0, fakeram7_256x32 = 1.0 }

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# L2 slice abuts the north edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# frame-buffer controller, south edge
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# MMU across the partition crossbar, west edge
[[timing.port]]
name = "mmu_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput and latency from the testbench
[[goal]]
figure = "bench_hit_ops_per_kcycle"
min = 900

[[goal]]
figure = "bench_map_ops_per_kcycle"
min = 62

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# outline fixed at RTL freeze by the base's 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 69200

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 3.5
max = 4.5
