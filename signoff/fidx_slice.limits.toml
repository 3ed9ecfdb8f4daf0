# fidx_slice: one of six identical slice partitions of the flow index builder
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5   # two-port 128x64 with mask
macro_mw.fakeram_256x64 = 3.0       # single-port 256x64

# uncertainty for every clock in every mode: [hold, setup]
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# outline at RTL freeze: 52% utilization of the final cells and macros
[[goal]]
figure = "die_area_um2"
max = 16600
