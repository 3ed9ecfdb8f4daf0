# arganil-fidx: flow index builder

The flow index builder sits in the capture path of a 2x400GbE packet capture
storage controller. It takes one record per captured frame from the data
mover on a 384-bit AXI4-Stream, hashes each record's addresses and ports into
per-block filters, counts flows in per-block flow tables, and writes both out
as 128-bit index records on a second stream when a storage block closes. It
is built in ASAP7 at 1.2 GHz as a top level, `fidx`, holding six identical
hardened slices, `fidx_slice`, each with ten SRAM macros.

![Top level: six slices in three columns, their SRAMs in blue and cells in grey, the north copies of the column registers in the channel between the rows, and the south strip of top logic in orange, with the pins in red on the south edge](runs/top_layout.png)

The picture shows the Rev A top of run `top_closure` with the slices of run
`slice_outline`, and `runs/slice_layout.png` shows the slice alone. Both are
drawn from the final databases by `make layout-pictures`.

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository. The
layout figures come from the slice built from the files of commit `6df1e0e`
(its views written after `37c7836`) and the top built from those of commit
`e8afbc0`. The commits that follow change the slice's return budgets and
build the top on the routed slice's views. A slice with those budgets (run
`slice_returns`) reached its routed database only, and no top has been
built on it, so the table's figures are still those of the two runs above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice +3.4 ps; top +10.7 ps, every corner and mode | sign-off runs `slice_outline`, `top_closure` |
| Hold at SS and FF, 5 ps | slack at least 0 | slice -20.9 ps at FF on its returns; top -32.1 ps at SS on the returns into the strip's skid registers | sign-off runs |
| Data-net transition | 120 ps | slice none over; top 286 pins over at SS, worst 267 ps | sign-off runs |
| Port register skew, clock-pin slew | 41.7 ps, 60 ps at TT | slice pass; top 46.1 ps at SS (TT and FF pass), slew 54.9 ps | sign-off runs |
| SLVT share | at most 28% of cells | slice 1.7%, top 1.9% | own `targets` checks on the final databases |
| Slice utilization | 52% | 52.2% final | own `targets` check, `slice_outline` |
| Top channels, aspect | at most 12 um, 1.8 to 2.2 | 11.826 um between columns, 11.88 um between rows, 1.90 | own `targets` check, `top_closure` |
| Outlines | at most 16,600 and 133,000 um2 | slice 151.902 x 105.84 um (16,077 um2), top 495.936 x 260.55 um (129,216 um2) | `slice_outline`, `top_closure` |
| Hold buffers | under 8% of cell area per level | slice 6.09%, top 6.45% | own `targets` checks |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.57%; top 1.98% with each slice loaded with its own 96.56 mW (605.7 mW in all) | sign-off runs; the top's from `--only power,ir` on `top_closure` |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 30,938 final; top 17,224 synthesized, 37,995 final | sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20 | `top_closure` |

## Status

Neither level is signed off in this pass. Every open item stands in
`signoff/pending` with its figure and cause.

Closed in this pass:
- The slice is sized for its final cells (52.2%) and grows in width, the top
  is 1.90 times as wide as deep, and both outlines sit under the locked caps.
- The slice's port budgets are derived from the routed top (specification,
  port budgets), and the strip registers the slices' drain words and status
  and drives each north slice from a second column register set in the row
  channel. With the setup exception on the scan data in func mode, the top's
  setup closes at every corner and mode (+10.7 ps at SS), and flat timing's
  setup too (+1.8 ps).
- Port register skew fell from 70.4 to 46.1 ps at SS and passes at TT and FF,
  and clock-pin slew at TT passes (54.9 ps).
- The scan noise run drives random `scan_in` during traffic and sees every
  output unchanged at RTL and on the routed netlists.
- Flat timing fails on any loaded net without parasitics, the own scripts'
  bad inputs are registered as `[[fault]]` entries, and the Rev B ECO stages,
  constraints and configurations exist for both levels (`make eco`,
  Rev B chapter).

The project's own scripts on these final databases: scan shift (slice 4 x 947
flops, top 8 chains of 3,497 to 3,621), scan noise on the routed netlists,
four-state reset, targets and clock of both levels, and latency pass. Flat
timing passes setup everywhere and fails on hold (-52.0 ps at SS in func), on
the same returns as below.

Open:
- Hold: the slice misses its own return hold at FF (-20.9 ps), since the
  620 ps maximum left no room for the -65 ps minimum, and the top misses
  hold on the returns into its skid registers (-32.1 ps at SS), since it was
  balanced on the slice's clock-tree views. The committed slice budgets
  (-70 ps, 500 ps) and the top's build on the routed slice's views address
  both. A slice built with those budgets (run `slice_returns`) reached its
  routed database at +0.4 ps of setup and +0.7 ps of hold by the flow's own
  extraction, but its ECO routing stalled on 452 markers on routed clock
  nets that carry the tree's non-default rule, so it has no final database
  and no sign-off run, and the top was not rebuilt on it. The ECO stages now
  take that rule off before routing, which cut the markers after the
  second iteration from 452 to 169; that run did not reach its end.
- SRAM clock pins: on that run's extraction the two flow tables' clock pins
  read 99.4 and 100.2 ps at SS, over Rev B's 90 ps, even with their wires at
  twice the width; the banks read at most 85.3 ps. Rev B's frozen tree can't
  change them.
- 286 pins over 120 ps at the top, long nets across the south slices on M7.
  The routed repair on extracted wires stopped in the detailed router at the
  top (run `top_routed_eco`). The global route stage now repairs slews 25%
  inside the limit in three rounds; not yet built.
- Port skew 46.1 ps at SS on the record input registers.
- Rev B: the slice's trial passed every check but electrical (5 pins over
  90 ps) on the previous Rev A slice; the top needs more than its 3% to bring
  data nets to 90 ps on this floorplan (Rev B chapter). No Rev B run on
  these databases, no views of record, no release.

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
the routed slice, so its stages start once the slice's final database and
extraction exist.

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.
