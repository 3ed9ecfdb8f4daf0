# arganil-fidx: flow index builder

The flow index builder sits in the capture path of a 2x400GbE packet capture
storage controller. It takes one record per captured frame from the data
mover on a 384-bit AXI4-Stream, hashes each record's addresses and ports into
per-block filters, counts flows in per-block flow tables, and writes both out
as 128-bit index records on a second stream when a storage block closes. It
is built in ASAP7 at 1.2 GHz as a top level, `fidx`, holding six identical
hardened slices, `fidx_slice`, each with ten SRAM macros.

![Top level: six slices in three columns, their SRAMs in blue and cells in grey, over the south strip of top logic in orange, with the pins in red on the south edge](runs/top_layout.png)

The picture shows the Rev A databases of runs `top_scaled_repair` and
`slice_eco_timing`, and `runs/slice_layout.png` shows the slice alone. Both
are drawn from the final databases by `make layout-pictures`.

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice +11.4 ps; top -33.8 ps on 43 functional endpoints, and -286.5 ps on 5 test-only paths from `scan_in` into the slices | sign-off runs `slice_eco_timing`, `top_scaled_repair` |
| Hold at SS and FF, 5 ps | slack at least 0 | slice +3.5 ps; top -10.3 ps on one endpoint (a slice scan output into the top's chain) | sign-off runs |
| Data-net transition | 120 ps | slice none over; top 267 pins over at SS, worst 229 ps | sign-off runs |
| SLVT share | at most 28% of cells | slice 1.7%, top 4.9% | own `targets` checks on the final databases |
| Slice utilization | 52% | core sized at 52% of the synthesized cells and macros; 58.5% final | own `targets` check |
| Top channels | at most 12 um | 11.61 um between columns, 11.88 um between rows | own `targets` check |
| Hold buffers | under 8% of cell area per level | slice 5.76%, top 7.27% | own `targets` checks |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.55%; top 1.59% (each slice loaded with its own 96.5 mW) | sign-off runs |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 30,418 final; top 12,490 synthesized, 29,217 final | `slice_synth_no_slvt`, `top_synth`, sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20; slice 30 of 30 and 19 of 20 | `make ci` |

## Status

The slice is **signed off**: its whole run of `signoff` ends in
`SIGNOFF PASS` (run `slice_eco_timing`). The top is **not signed off**, and
every open item stands in `signoff/pending` with its figure. The RTL of both
levels is frozen, with the slice's outline of 144.342 x 99.36 um and the
top's of 473.04 x 247.59 um (specification chapter, RTL freeze); the changes
made after the freeze are listed there with their reasons.

Closed:
- Specification, interface, review table and reference model, with the hash
  constants checked for rank on IPv4 and port-protocol keys.
- RTL of both levels at full size, `QUEUE_DEPTH` 6, and the self-checking
  testbench: twelve runs pass, 100% line and branch coverage at both levels,
  mutants caught above the bars.
- Both levels built by `make` from the committed scripts through scan,
  clock trees, routing, a threshold voltage repair on the extracted wires and
  GDS, and each judged by a whole run of the `signoff` command, whose figures
  are recorded in `runs/signoff.csv`. Flat timing and the project's own
  scripts ran on the final databases.
- Top: gate-level simulation, equivalence and the RTL comparison pass, since
  the RTL now strings the slices' scan chains and the slices' assertions wait
  for a reset; routing, DRC, LVS, power and IR drop (1.59%, each slice loaded
  with its own 96.5 mW) pass, and hold buffers take 7.27% of the cell area.

Open:
- Setup at SS misses by 33.8 ps on 43 functional endpoints, on the slice's
  Liberty views: most run from the slices' `dr_valid` and status outputs
  into the arbiter and the register block, a few from the broadcast into
  `u_slice_5` and into the index FIFO's write pointer. Five test-only paths from `scan_in`
  into the slices miss by up to 286.5 ps, because func mode times them with
  a functional input budget. Flat timing misses too (-254.2 ps at SS on the
  same `scan_in` paths).
- Hold misses by 10.3 ps at SS on one endpoint, a slice scan output into the
  top's chain, since the repair at global routing read its wires with the
  raised RC.
- 267 pins exceed the 120 ps transition limit at SS (worst 229 ps), the port
  registers of the broadcast's column 2 arrive up to 70.4 ps from the mean
  against 41.7 ps, and two clock pins see 60.7 ps of slew at TT against 60.
- Slice: its utilization ends at 58.5% against the 52% that sized its core,
  by the project's own check on the final database.
- The locked limits carry no outline yet; the frozen outlines stand in the
  specification.
- Rev B (the hold and transition ECO) has not started.

The `signoff` command is the project's sign-off; the scripts in `scripts/`
cover only what it does not measure (scan shift through every chain, the
final netlists' outputs unchanged by random `scan_in` in func traffic, a
four-state reset simulation, flat timing, utilization, channels, SLVT and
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

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the bench's RTL runs with `scan_in` random and at 0 compared
cycle by cycle, the slice's flow through placement with its flow and floorplan
checks, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. `make signoff` rebuilds both levels to GDS and runs the
whole sign-off and the project's own scripts, and `make views` writes the
hand-off views of both levels and revisions into `build/views` (integration
notes, Views). The top is built on views of
the slice's clock tree database, so its stages do not wait for the slice's
routing.

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.
