# motion_estimator: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 190000                    # ceiling on synthesized cells

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45                  # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 12.9                  # 77.5 MHz, edge-aligned with core_clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0                  # scan shift at 50 MHz
uncertainty_ns = [0.05, 0.2]

# Ports
[[timing.port]]
name = "fill_*"                   # window fill, north edge
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cur_*"                    # current macroblock, west edge
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"                    # result, east edge
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"                    # AXI4-Lite on cfg_clk, south edge
modes = ["func"]
input_ns = [0.0, 6.45]
output_ns = [0.0, 6.45]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput on the sustained workload
[[goal]]
figure = "bench_cycles_per_mb"
max = 600

# Outline fixed at RTL freeze: 62% of the frozen netlist's starting area, 1.3:1
[[goal]]
figure = "die_area_um2"
min = 6863000
max = 6930000
