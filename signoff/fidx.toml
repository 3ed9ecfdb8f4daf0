include = "signoff/fidx.limits.toml"
design = "design.json"
patience = 8

[vars]
slice_views = "build/slice/views"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fidx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fidx.sdc"]

[[macro]]
name = "fidx_slice"
lef = "build/top/abstract/fidx_slice.lef"
gds = "build/slice/6_final.gds"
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
scheme = "qualified"
from = ["u_index_fifo.g_entry*"]
reason = "FIFO entries are read only after the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches eight chains, with the slices' chains, after global placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "fidx_latency"
text = ["count[p] != 8'hff"]
reason = "a measurement starts only for a record taken with the pipeline idle, whose busy flags fall within ten cycles, and any later record or marker ends it first, so the count never reaches 255"
