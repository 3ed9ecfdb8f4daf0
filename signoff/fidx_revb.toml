include = "signoff/fidx.limits.toml"
design = "design.json"
patience = 8

[vars]
slice_views = "build/slice_revb/views"

[files]
synth = "build/top/1_synth.v"
odb = "build/top_revb/6_final.odb"
gds = "build/top_revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/fidx_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/fidx_revb.sdc"]

# rev b: 10 ps of hold uncertainty and a 90 ps transition limit
[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "stg_clk"
uncertainty_ns = [0.010, 0.025]

[[macro]]
name = "fidx_slice"
lef = "build/top/abstract/fidx_slice.lef"
gds = "build/slice_revb/6_final.gds"
lib = { slow = "$slice_views/fidx_slice_ss.lib", typical = "$slice_views/fidx_slice_tt.lib", fast = "$slice_views/fidx_slice_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "stg_rst_n"]
reason = "both resets are asserted asynchronously and released through the top's reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_index_fifo.write_gray", "u_index_fifo.read_gray"]
reason = "Gray-coded pointers of the clock-crossing FIFO, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_index_fifo.read_held"]
reason = "the FIFO read side's hold flag, which lets the write side clear its pointer; two stages"

[[crossing]]
scheme = "qualified"
from = ["u_index_fifo.g_entry*"]
reason = "FIFO entries are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_index_fifo.read_ptr[3]", "u_index_fifo.write_ptr[3]"]
reason = "top bits of the FIFO pointers, which synthesis merged with the equal top bits of their Gray codes; they feed the same two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan data, timed for setup in shift mode only: with scan_en held at 0 every scan flop takes its D input, and the testbench's scan noise run (testbench chapter, scan inputs in functional traffic) drives random scan_in during traffic with every output unchanged at RTL and on the routed netlists"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from flops of one clock to those of the other, added with the chains after global placement"

[[allow]]
what = "constant_output"
names = ["idx_tdata[96]", "idx_tdata[97]", "idx_tdata[98]", "idx_tdata[99]", "idx_tdata[100]", "idx_tdata[101]", "idx_tdata[102]", "idx_tdata[103]", "idx_tdata[104]", "idx_tdata[105]", "idx_tdata[106]", "idx_tdata[107]", "idx_tdata[108]", "idx_tdata[109]", "idx_tdata[110]", "idx_tdata[111]", "idx_tdata[112]", "idx_tdata[113]", "idx_tdata[114]", "idx_tdata[115]", "idx_tdata[116]", "idx_tdata[117]", "idx_tdata[118]", "idx_tdata[119]", "idx_tdata[120]", "idx_tdata[121]", "idx_tdata[122]", "idx_tdata[123]", "idx_tdata[124]", "idx_tdata[125]", "idx_tdata[126]", "idx_tdata[127]"]
reason = "bits 127:96 of an index word are reserved and always zero (interface chapter, index record format)"

[[allow]]
what = "unread_input"
names = ["rec_tdata[328]", "rec_tdata[329]", "rec_tdata[330]", "rec_tdata[331]", "rec_tdata[332]", "rec_tdata[333]", "rec_tdata[334]", "rec_tdata[335]", "rec_tdata[336]", "rec_tdata[337]", "rec_tdata[338]", "rec_tdata[339]", "rec_tdata[340]", "rec_tdata[341]", "rec_tdata[342]", "rec_tdata[343]", "rec_tdata[344]", "rec_tdata[345]", "rec_tdata[346]", "rec_tdata[347]", "rec_tdata[348]", "rec_tdata[349]", "rec_tdata[350]", "rec_tdata[351]", "rec_tdata[352]", "rec_tdata[353]", "rec_tdata[354]", "rec_tdata[355]", "rec_tdata[356]", "rec_tdata[357]", "rec_tdata[358]", "rec_tdata[359]", "rec_tdata[360]", "rec_tdata[361]", "rec_tdata[362]", "rec_tdata[363]", "rec_tdata[364]", "rec_tdata[365]", "rec_tdata[366]", "rec_tdata[367]", "rec_tdata[368]", "rec_tdata[369]", "rec_tdata[370]", "rec_tdata[371]", "rec_tdata[372]", "rec_tdata[373]", "rec_tdata[374]", "rec_tdata[375]", "rec_tdata[376]", "rec_tdata[377]", "rec_tdata[378]", "rec_tdata[379]"]
reason = "record bits 379:344 are reserved and ignored, and the frame length in bits 343:328 is carried for the data mover and not indexed (interface chapter, record format)"

[[allow]]
what = "unread_input"
names = ["rec_tlast"]
reason = "every record beat is complete in itself, so rec_tlast is accepted and ignored (interface chapter, ports)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches eight chains, with the slices' chains, after global placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "fidx_latency"
text = ["count[p] != 8'hff"]
reason = "a measurement starts only for a record taken with the pipeline idle, whose busy flags fall within ten cycles, and any later record or marker ends it first, so the count never reaches 255"

# the ECO starts from the routed rev a database, copied before it runs
[frozen]
start = "build/top_revb/reva.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "rev b may only size, swap and add buffers; the clock tree, pins, outline and every placed cell and slice stay where rev a put them"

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
