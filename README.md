# arganil-fidx: flow index builder

The flow index builder sits in the capture path of a 2x400GbE packet capture
storage controller. It takes one record per captured frame from the data
mover on a 384-bit AXI4-Stream, hashes each record's addresses and ports into
per-block filters, counts flows in per-block flow tables, and writes both out
as 128-bit index records on a second stream when a storage block closes. It
is built in ASAP7 at 1.2 GHz as a top level, `fidx`, holding six identical
hardened slices, `fidx_slice`, each with ten SRAM macros.

![Top level: six slices in three columns, their SRAMs in blue and cells in grey, the north copies of the column registers in the channel between the rows, and the south strip of top logic in orange, with the pins in red on the south edge](runs/top_layout.png)

The picture shows the Rev A top of run `top_rehang_gates` with the slices of
run `slice_gate_enables`, and `runs/slice_layout.png` shows that slice. Both are drawn from the final databases by
`make layout-pictures`; the slice's alone by
`sh flow/common/picture.sh build/slice/6_final.odb build/views/slice_layout`.

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository. The
slice's figures come from run `slice_gate_enables`, built from the files of
commit `199b245`, which is signed off (SIGNOFF PASS). The top's come from run `top_rehang_gates`, built from the files of
commit `93797a6` (one header comment of `flow/fidx/eco_hold.tcl` corrected after the run) on the views and GDS of the slice of run
`slice_gate_enables`. The Rev B slice's come from run `revb_slice_clock_layers`, built from the files of commit `65ed5d1` on the Rev A slice of run `slice_gate_enables`, which is signed off (SIGNOFF PASS).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice +4.5 ps at SS (+8.6 ps on the flow's extraction); top +30.6 ps at SS, every corner and mode; flat timing of both levels +20.1 ps | sign-off runs `slice_gate_enables`, `top_rehang_gates`; own `flat_timing` check |
| Hold at SS and FF, 5 ps | slack at least 0 | slice +0.6 ps at FF (the returns' output hold), every mode and corner; top +5.6 ps at FF, every mode and corner; flat timing +5.6 ps at FF | sign-off runs `slice_gate_enables`, `top_rehang_gates`; own `flat_timing` check |
| Data-net transition | 120 ps | slice none over; top 202 pins over at SS, worst 242.4 ps (sign-off); 59 over on the routed extraction of run `top_channel_blockages` (flow, not signed off) | sign-off runs `slice_gate_enables`, `top_rehang_gates`; flow report of `top_channel_blockages` |
| Port register skew, clock-pin slew | 41.7 ps, 60 ps at TT | slice pass (register skew 44.2 ps at SS, slew 30.2 ps at TT, own clock check); top 52.1 ps at SS, 43.8 at TT, FF passing, slew 45.3 ps at TT (run `top_rehang_gates`); 32.2 ps at SS on the routed extraction of run `top_channel_blockages` (diagnostic session, not signed off) | sign-off runs, own `clock` checks |
| SLVT share | at most 28% of cells | slice 1.8%, top 2.0% | own `targets` checks (`slice_gate_enables`, `top_rehang_gates`) |
| Slice utilization | 52% | 52.3% final | own `targets` check, `slice_gate_enables` |
| Top channels, aspect | at most 12 um, 1.8 to 2.2 | 11.88 um widest, 1.90 | own `targets` check, `top_rehang_gates` |
| Outlines | at most 16,600 and 133,000 um2 | slice 151.902 x 105.84 um (16,077 um2), top 495.936 x 260.55 um (129,216 um2) | `slice_gate_enables`, `top_rehang_gates` |
| Hold buffers | under 8% of cell area per level | slice 6.20%, top 5.29% | own `targets` checks (`slice_gate_enables`, `top_rehang_gates`) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.62%; top 1.98% with each slice loaded with its own 96.58 mW (606.14 mW in all) | sign-off runs `slice_gate_enables`, `top_rehang_gates` |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 31,118 final; top 17,224 synthesized, 38,996 final | sign-off runs, `slice_gate_enables` and `top_rehang_gates` metrics |
| Rev B: added and moved instances | at most 3% per level | slice 2.76% (828 added, 0 moved, 221 resized of 29,977); top not measured: the first session put 865 buffers (771 for slew, 94 for hold) on the top of run `top_rehang_gates`, and its routing did not converge (run `revb_top_local_routes`) | goals of the Rev B sign-off run `revb_slice_clock_layers` |
| Rev B: hold with 10 ps, transition 90 ps | slack at least 0, none over | slice setup +5.4 ps at SS, hold +4.2 ps at FF, none over 90 ps; top not measured | sign-off run `revb_slice_clock_layers` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | slice passes with one survivor in the control draw (number 90, proved equivalent by the own `drain_proof` check); top passes (survivors 2, 16, 17) | `slice_gate_enables`, `top_rehang_gates` |

## Status

The slice `fidx_slice` is signed off: `signoff run signoff/fidx_slice.toml`
ends in SIGNOFF PASS (29 checks passed, 5 not applicable) on run
`slice_gate_enables`, built from commit `199b245`, and so is its Rev B:
`signoff run signoff/fidx_slice_revb.toml` ends in SIGNOFF PASS (29 checks
passed) on run `revb_slice_clock_layers`, built from commit `65ed5d1`. The
top `fidx` is not signed off in either revision; there is no release. Every open
item stands in `signoff/pending` with its figure and cause.

Closed in this pass:
- Rev B slice signed off (run `revb_slice_clock_layers`: setup +5.4 ps at
  SS, hold +4.2 ps at FF, no pin over 90 ps, 2.76% of the allowance). A
  second ECO session repairs on the first session's extraction and routes
  only what it changes: it buffers the four output ports still over 90 ps
  beside their pins, and makes the table SRAM's clock net again inside the
  incremental global routing, so that its wire runs on M5 and M6 instead of
  M3 and M2 (108.0 ps before).
- Top crossings off M3 and M5: routing blockages on those layers over the
  vertical channels, to the die's edges, left 4 pins over 120 ps on the
  global routing's estimates (22 in run `top_rehang_gates`) and setup
  +39.9 ps at SS; the routed top of run `top_channel_blockages` has no
  marker.
- Top port skew on the routed extraction: with `repair_clock_nets` at
  80 um, the port registers stand within 32.2 ps of their mean at SS
  (diagnostic session on run `top_channel_blockages`, not a sign-off).
- CI (`make ci`, empty HOME) passed on clean clones of commits `2fe816c`,
  `9ea1b63`, `00c3991`, `8a00bf6` and `4e1cc05`.

Open:
- Top slew. The sign-off of record (run `top_rehang_gates`) has 202 pins
  over 120 ps at SS. In run `top_channel_blockages` the crossings from the
  strip to the row channel now run about 110 um straight north on M7 over
  the south slices, and its routed extraction reads 59 pins over 120 ps.
  Such a net carries about 31 fF of wire, and its far end reads 139.3 ps
  with a `BUFx6f` SLVT driver and still 116.4 ps with a `BUFx24`: the next
  step is a double width and spacing rule on those nets, with strong
  drivers, set at global routing. A transition repair on the routed
  extraction in `5_3_hold` was tried and stopped, its detailed routing not
  converging (`runs/top_channel_blockages.rst`).
- Top hold stage: in run `top_channel_blockages` the detailed router of
  `5_3_hold` stopped on a pin without access point (DRT-1231) on an
  unchanged scan flop beside the new hold buffers, started again, and
  stayed at 310 markers through its last 60 iterations; the run was
  stopped, so it has no final database or sign-off.
- Top port skew: 52.1 ps at SS at the sign-off of record (run
  `top_rehang_gates`), against 41.7 ps; see the closed item above for the
  routed figure of the new tree.
- Rev B top: not run this pass. Its ECO now keeps the guides of every
  unchanged net, draws new guides for the changed nets, and routes every
  signal net from its guides, as the Rev A routing stage does (commit
  `f4795ab`). No Rev B top views, no release.
- Mutant 90 of the slice's control draw still survives (`u_drain.clearing`
  stuck at 0 in `idle`), and sign-off lists it. It is equivalent: the own check `drain_proof`
  (`make check-drain-proof`, also in `make ci`) proves by k-induction, with
  SymbiYosys and yices on the RTL, that after a reset `clearing` implies
  `active` and `idle` equals `!active`. It fails on a copy of the RTL that
  drops `active` at any issue (`make check-demos`).

The `signoff` command is the project's sign-off; the scripts in `scripts/`
cover only what it does not measure (scan shift through every chain, the
final netlists' outputs unchanged by random `scan_in` in func traffic, a
four-state reset simulation, the drain's invariant proof, flat timing, utilization, channels, SLVT and
hold-buffer shares, latency and clock trees).

## Using the repository

| Path | Content |
|---|---|
| `doc/` | specification (`specification.rst`, `interface.rst`, `slice.rst`, `top.rst`), testbench, flow chapters, own checks, integration notes, design review |
| `rtl/` | SystemVerilog of both levels; SRAMs, clock gates and synchronizers behind the wrappers in `rtl/lib/` |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `model/`, `tests/` | Python reference and queueing models, directed test cases, model tests, demonstrations of the own checks |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages of each level |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's tests, the drain's proof, `signoff run --only lock,design,bench,mutants` at
both levels, the bench's RTL runs with `scan_in` random and at 0 compared
cycle by cycle, the slice's flow through placement with its flow and floorplan
checks, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. `make signoff` rebuilds both levels to GDS and runs the
whole sign-off and the project's own scripts, and `make views` writes the
hand-off views of both levels and revisions into `build/views` (integration
notes, Views). The top is built on views of
the routed slice, so its stages start once the slice's final database and
extraction exist.

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with yices, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.
