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

[timing]
max_slew_ns = 0.120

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

# own checks on their bad inputs
[[fault]]
name = "reset_lost_on_dr_valid"
build = "sed -i -e '/if (!rst_n) begin/,/end else/{/dr_valid <= 1.b0;/d}' rtl/slice/fidx_slice_drain.sv"
command = "python3 scripts/reset_xcheck.py --work build/checks/fault_reset"
says = "dr_valid = x"

[[fault]]
name = "flat_timing_net_without_parasitics"
build = "python3 tests/checks/cut_spef_net.py build/slice/6_final.spef build/slice/6_final.spef"
command = "make --no-print-directory check-flat-timing FLAT_SESSIONS=ss:shift CHECKS_THREADS=1"
says = "loaded nets without parasitics"
needs = ["build/top/6_final.v", "build/top/6_final.spef", "build/slice/6_final.v", "build/slice/6_final.spef"]

[[fault]]
name = "targets_channel_too_wide"
build = "env PLANT_FAULT=channel PLANT_DB=build/top/6_final.odb PLANT_OUT=build/top/6_final.odb openroad -exit -no_init tests/checks/plant_targets.tcl"
command = "env TARGETS_LEVEL=top TARGETS_DB=build/top/6_final.odb openroad -exit -no_init -threads 1 scripts/targets.tcl"
says = "FAIL: channel from"
needs = ["build/top/6_final.odb"]

[[fault]]
name = "latency_over_nine_cycles"
build = "sed -i -e 's/\"bench_max_latency_cycles\": 9.0/\"bench_max_latency_cycles\": 10.0/' tests/checks/latency_report.json"
command = "python3 scripts/latency.py --report tests/checks/latency_report.json"
says = "FAIL 10 cycles"
