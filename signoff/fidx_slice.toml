include = "signoff/fidx_slice.limits.toml"
design = "designs/fidx_slice.json"
patience = 4

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fidx_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fidx_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[timing]
max_slew_ns = 0.120

# port budgets of the slice, from the routed top (specification chapter, port budgets)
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

# own checks on their bad inputs
[[fault]]
name = "scan_shift_cut_chain"
build = "python3 tests/checks/cut_scan_in.py build/slice/6_final.v build/slice/scan_chains.txt build/slice/6_final.v --chain 1"
command = "python3 scripts/scan_shift.py --level slice --netlist build/slice/6_final.v --chains build/slice/scan_chains.txt --work build/checks/fault_scan --threads 1"
says = "chains 1 broken"
needs = ["build/slice/6_final.v", "build/slice/scan_chains.txt"]

[[fault]]
name = "clock_without_tree"
build = "cp build/slice/3_place.odb build/slice/6_final.odb"
command = "python3 scripts/clock.py --level slice --db build/slice/6_final.odb --settings flow/fidx_slice/settings.tcl --corners tt --work build/checks/fault_clock --threads 1"
says = "FAIL: register clock-pin slew"
needs = ["build/slice/3_place.odb", "build/slice/6_final.odb"]

[[fault]]
name = "drain_proof_active_dropped"
build = "sed -i 's/if (issue \\&\\& (word_kind == DR_TRAILER)) begin/if (issue) begin/' rtl/slice/fidx_slice_drain.sv"
command = "python3 scripts/prove_drain.py --work build/checks/fault_drain_proof"
says = "proof not finished"

# the slice alone at its ports (own check slice_ports), at QUEUE_DEPTH 16:
# two one-line faults that the bench, which runs the slice inside the top at
# the default depth, does not show
[[fault]]
name = "slice_ports_ready_in_reset"
build = "sh tests/checks/plant_slice_fault.sh ready_in_reset"
command = "python3 scripts/slice_ports.py --depth 16 --work build/checks/fault_slice_ports --threads 1"
says = "after a reset edge: bc_ready 1"

[[fault]]
name = "slice_ports_count_width"
build = "sh tests/checks/plant_slice_fault.sh count_width"
command = "python3 scripts/slice_ports.py --depth 16 --work build/checks/fault_slice_ports --threads 1"
says = "drain word"
