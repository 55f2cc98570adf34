# sqm150_eco: the specification's limits for the 150 MHz grade after a
# metal-only ECO, the same as sqm150's

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: as sqm's

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.666                  # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 61.09
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Port budgets
[[timing.port]]
name = ["fe_i", "fe_q", "fe_valid"]
modes = ["func"]
input_ns = [2.0, 24.0]
against = "pin"

[[timing.port]]
name = ["host_in_*", "host_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: core_clk cycles per 128-sample hop
[[goal]]
figure = "bench_hop_cycles"
max = 2048

# Frozen outline: 52% utilization of the RTL-freeze scan netlist, die 3,751.20 x 956.34 um
[[goal]]
figure = "die_area_um2"
max = 3587423
