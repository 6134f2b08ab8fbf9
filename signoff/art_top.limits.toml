# Hustlewalk-ART, flat top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                          # ceiling for the synthesized netlist; the frozen RTL maps to about 71,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0          # each active node-store macro, an estimate
macro_mw.fakeregfile_64x64 = 1.5        # each context-store macro, an estimate

# clocks, by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, by interface and mode

[[timing.port]]
name = ["lookup_*", "result_*", "node_wr_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The chain ends are functional flops, so the scan ports toggle in functional mode as well.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every port and mode

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and bank latency, from the bench

[[goal]]
figure = "lookup_interval_at_4_lanes_x1000"
value = "bench_lookup_interval_x1000 * bench_lanes / 4"
max = 1250

[[goal]]
figure = "bench_bank_latency_max"
max = 6

[[goal]]
figure = "bench_bank_bandwidth_min_x1000"
min = 1000

# outline, fixed at RTL freeze: the bounding box of the 335.772 x 223.83 um L

[[goal]]
figure = "die_area_um2"
max = 75156
