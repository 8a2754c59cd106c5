# Didim-PBR, one port bank's routing engine: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.5 }

# clocks, first match binds
[[timing.clock]]
name = ["clk_core", "vclk_xbar"]
modes = ["func"]
period_ns = 0.888              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_mgmt"]
modes = ["func"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 5.0                # 200 MHz, scan shift only
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# port budgets, first match binds
[[timing.port]]
name = ["pc*"]
modes = ["func"]
input_ns = [0.0, 0.4]          # port-controller links
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["xb_*"]
modes = ["func"]
input_ns = [0.0, 0.58]         # crossbar, wires to the die centre
output_ns = [0.0, 0.58]
load_ff = 10

[[timing.port]]
name = ["mgmt_*"]
modes = ["func"]
input_ns = [0.0, 1.6]          # register port, against clk_mgmt
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]          # idle in functional mode
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]          # tester budget at the scan clock
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_headers_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline frozen with the RTL: 1.6:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31200
