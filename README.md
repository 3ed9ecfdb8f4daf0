# arganil-fidx: flow index builder

The flow index builder sits in the capture path of a 2x400GbE packet capture
storage controller. It takes one record per captured frame from the data
mover on a 384-bit AXI4-Stream, hashes each record's addresses and ports into
per-block filters, counts flows in per-block flow tables, and writes both out
as 128-bit index records on a second stream when a storage block closes. It
is built in ASAP7 at 1.2 GHz as a top level, `fidx`, holding six identical
hardened slices, `fidx_slice`, each with ten SRAM macros.

![Top level after placement, six slices in three columns over the south strip](runs/top_place.png)

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice routed: -9.0 ps on 8 of 8,906 endpoints; top after its clock tree: +17.1 ps (estimate on the slice's views) | slice sign-off run; `top_cts` |
| Hold at SS and FF, 5 ps | slack at least 0 | slice routed: +7.3 ps; top after its clock tree: +6.4 ps (estimate) | slice sign-off run; `top_cts` |
| Data-net transition | 120 ps | slice routed: 22 pins over, worst 141 ps | slice sign-off run |
| SLVT share | at most 28% of cells | slice 1.3%, top 0.7% | `slice_route`, `top_cts` |
| Slice utilization | 52% | core sized at 52% of the synthesized cells and macros; 58.4% routed | `slice_route` |
| Top channels | at most 12 um | 11.61 um between columns, 11.88 um between rows | `top_place_chain_ends` |
| Hold buffers | under 8% of cell area per level | slice 6.2% | own `targets` check on the slice's clock tree |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 1.09% (over its 1%); top not run | slice sign-off run |
| Cells | slice about 22,000, top about 18,000 | slice 23,225 synthesized (30,052 after the clock tree); top 12,490 synthesized | `slice_synth_no_slvt`, `top_synth` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; slice 30 of 30 and 19 of 20 | `make ci` |

## Status

The design is **not signed off**. Every open item stands in
`signoff/pending` with its figure.

Closed:
- Specification, interface, review table and reference model, with the hash
  constants checked for rank on IPv4 and port-protocol keys.
- RTL of both levels at full size, `QUEUE_DEPTH` 6 (23,225 cells per slice at
  synthesis, nearest the planned 22,000), and the self-checking testbench:
  twelve runs pass, 100% line and branch coverage at both levels, mutants
  caught above the bars.
- Both levels placed at 1.2 GHz with scan chains and clock gates: slice WNS
  +46.3 ps, top +112.9 ps (ideal clocks, placement parasitics), within the
  -42 ps allowed at placement.
- The slice carried through its clock tree, routing (0 router violations),
  GDS and a whole sign-off run, in which 24 checks pass, among them gate-level
  simulation, equivalence, crossings, DRC and LVS.

Open:
- Slice: setup misses by 9 ps on 8 endpoints, 22 pins exceed the 120 ps
  transition limit, three ports lack a buffer, and the static drop is 1.09%
  against its 1% share. Its utilization ends at 58.4% after routing, against
  the 52% that sized it.
- Top: the clock tree is built (WNS +17.1 ps, hold +6.4 ps on the slice's
  views), but global routing has not yet converged, so the top has no GDS,
  no whole sign-off run and no flat timing.
- Rev B (the hold and transition ECO) has not started, and RTL freeze is not
  declared.

The `signoff` command is the project's sign-off; the scripts in `scripts/`
cover only what it does not measure (scan shift through every chain, a
four-state reset simulation, flat timing, utilization, channels, SLVT and
hold-buffer shares, latency and clock trees).

## Using the repository

| Path | Content |
|---|---|
| `doc/` | specification (`specification.rst`, `interface.rst`, `slice.rst`, `top.rst`), flow chapters, own checks, integration notes, design review |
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

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the slice's flow through placement with its flow and floorplan
checks, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. `make signoff` rebuilds both levels to GDS and runs the
whole sign-off and the project's own scripts.

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.
