# Chintz-LCE top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 64000                    # twice the planned 32,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% static drop; each slice takes 1.0

[routing]
top_layer = "M7"                 # the top routes on M7; M8 and M9 carry power
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407               # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]  # hold, setup

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0                  # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                  # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.022]

# PORT BUDGETS

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# OUTLINE, FROZEN AT RTL FREEZE

[[goal]]
figure = "die_area_um2"          # 380 x 608 um, from 63% slice utilization
max = 231040

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH

[[goal]]
figure = "bench_lanes"           # word lanes per slice: 4 planned, 2 accepted
min = 2
max = 4

[[goal]]
figure = "tx_throughput_margin"  # lanes / 2 lines per cycle, mesh to link
value = "bench_tx_lines_per_cycle - bench_lanes / 2"
min = 0

[[goal]]
figure = "rx_throughput_margin"  # lanes / 2 lines per cycle, link to mesh
value = "bench_rx_lines_per_cycle - bench_lanes / 2"
min = 0

[[goal]]
figure = "tx_latency_margin"     # 22 cycles at 4 lanes, 30 at 2
value = "14 + 32 / bench_lanes - bench_tx_latency_max"
min = 0

[[goal]]
figure = "rx_latency_margin"
value = "14 + 32 / bench_lanes - bench_rx_latency_max"
min = 0

[[goal]]
figure = "bench_tx_latency_slice_spread"   # identical for every slice
max = 0

[[goal]]
figure = "bench_rx_latency_slice_spread"
max = 0
