include = "signoff/fidx_slice.limits.toml"
design = "designs/fidx_slice.json"
patience = 4

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice_revb/6_final.odb"
gds = "build/slice_revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/fidx_slice_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/fidx_slice_revb.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# rev b: 10 ps of hold uncertainty and a 90 ps transition limit
[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.025]

# the slice has no storage clock
[[timing.clock]]
name = "stg_clk"
optional = true
uncertainty_ns = [0.010, 0.025]

# port budgets of the slice, the same as rev a's (specification chapter, port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 16.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [-0.07, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.07, 4.0]

[[timing.port]]
name = "st_*"
load_ff = 32.0

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "bc_ready"
modes = ["func"]
output_ns = [-0.07, 0.53]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.01, 0.5]

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to a constant at each instance of the top; it never changes while the clock runs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches four chains after global placement; the RTL ties scan_out low"

# the ECO starts from the routed rev a database, copied before it runs
[frozen]
start = "build/slice_revb/reva.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "rev b may only size, swap and add buffers; the clock tree, pins, outline and every placed cell and macro stay where rev a put them"

# added and moved cells at most 3% of rev a's, whose count is the final one less the added and plus the removed
[[goal]]
figure = "eco_added_moved_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_resized"
