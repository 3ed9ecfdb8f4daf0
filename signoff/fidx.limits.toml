# fidx: top level of the flow index builder, with six fidx_slice partitions
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the top's own 18,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# uncertainty for every clock in every mode: [hold, setup]
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333

[[timing.clock]]
name = "stg_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# outside driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# record stream from the data mover, on core_clk
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# index stream to storage, on stg_clk
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# other functional ports, held to the record budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outline at RTL freeze: six slice outlines at 52% utilization, channels of at most 12 um, the south strip
[[goal]]
figure = "die_area_um2"
max = 133000

# sustained rate on uniformly hashed keys, and the uncontended latency from accept to written
[[goal]]
figure = "bench_records_per_cycle"
min = 0.9

[[goal]]
figure = "bench_latency_cycles"
max = 9
