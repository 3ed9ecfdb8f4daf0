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
`slice_outline`, and `runs/slice_layout.png` shows the slice of run
`slice_clock_wires`. Both are drawn from the final databases by
`make layout-pictures`; the slice's alone by
`sh flow/common/picture.sh build/slice/6_final.odb build/views/slice_layout`.

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository. The
slice's figures come from run `slice_clock_wires`, built from the files of
commit `ed0dcc9`. The top's come from run `top_closure`, built from the
files of commit `e8afbc0` on the slice of run `slice_outline`; no top has
been routed on the current slice (run `top_slew_rounds` reached global
routing only).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice -0.8 ps at SS in func on one endpoint, a clock gate's enable (+3.2 ps on the flow's extraction); top +10.7 ps, every corner and mode | sign-off runs `slice_clock_wires`, `top_closure` |
| Hold at SS and FF, 5 ps | slack at least 0 | slice passes in every mode and corner, returns included; top -32.1 ps at SS on the returns into the strip's skid registers | sign-off runs `slice_clock_wires`, `top_closure` |
| Data-net transition | 120 ps | slice none over; top 286 pins over at SS, worst 267 ps | sign-off runs `slice_clock_wires`, `top_closure` |
| Port register skew, clock-pin slew | 41.7 ps, 60 ps at TT | slice pass (register skew 44.7 ps at SS, slew 30.5 ps at TT, own clock check); top 46.1 ps at SS (TT and FF pass), slew 54.9 ps | sign-off runs, own `clock` checks |
| SLVT share | at most 28% of cells | slice 1.9%, top 1.9% | own `targets` checks (`slice_clock_wires`, `top_closure`) |
| Slice utilization | 52% | 52.3% final | own `targets` check, `slice_clock_wires` |
| Top channels, aspect | at most 12 um, 1.8 to 2.2 | 11.826 um between columns, 11.88 um between rows, 1.90 | own `targets` check, `top_closure` |
| Outlines | at most 16,600 and 133,000 um2 | slice 151.902 x 105.84 um (16,077 um2), top 495.936 x 260.55 um (129,216 um2) | `slice_outline`, `top_closure` |
| Hold buffers | under 8% of cell area per level | slice 6.20%, top 6.45% | own `targets` checks (`slice_clock_wires`, `top_closure`) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.62%; top 1.98% with each slice loaded with its own 96.56 mW (605.7 mW in all) | sign-off runs `slice_clock_wires`; the top's from `--only power,ir` on `top_closure` |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 31,130 final; top 17,224 synthesized, 37,995 final | sign-off runs, `slice_clock_wires` metrics |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | slice passes with one survivor in the control draw (number 90, listed under Open); top 27 of 30 and 20 of 20 | `slice_clock_wires`, `top_closure` |

## Status

Neither level is signed off in this pass. Every open item stands in
`signoff/pending` with its figure and cause.

Closed in this pass:
- The slice's ECO stage finishes: it routes every signal net again and
  keeps the clock wires, after routing only the changed nets had stalled at
  169 markers. The slice of run `slice_clock_wires` ends with no DRC marker,
  and its sign-off passes 28 checks (routing, DRC, LVS, electrical, IR,
  gate-level simulation, mutants among them) and fails one, slack, on one
  setup endpoint. Its returns'
  output hold, open since run `slice_outline` (-20.9 ps at FF), passes with
  the committed budgets.
- The SRAM clock pins' wires are back at the default width: at twice the
  width they broke sign-off's routing check (117 errors) and DRC (M4.W.3).
- The slice's own targets (52.3%, SLVT 1.9%, hold buffers 6.20%), clock and
  scan shift (4 chains of 947 flops) checks pass on that database; the
  four-state reset, latency and flat timing checks were not run this pass.
- CI (`make ci`, empty HOME) passed on a clean clone of commit `b6fecd5`.

Open:
- Slice setup: -0.8 ps at SS in func on one endpoint, `dr_ready` into the
  enable of the clock gate `u_drain/u_spare_gate/u_icg`. The cells that
  drive it are SLVT already, and the last, an `AOI21x1` (the library's
  largest AOI21), sits 29 um from the gate. A buffer on that wire made it
  worse (-13.0 ps against -1.6 ps, both on estimated wires, in a diagnostic
  session). The fix still open is placement: the enable's logic beside its
  clock gate.
- Top: no top has been routed on the current slice. Run `top_slew_rounds`
  built one on the previous slice's views up to global routing. There,
  setup is +26.4 ps at SS, hold +2.5 ps at FF and 35 pins are over 120 ps
  on the estimates, against 286 pins in run `top_closure`'s sign-off. But
  the three slew rounds did not converge on their 90 ps target (365, 379
  and 398 left), they added 5,494 cells, and the stage took 2 h 40 min.
  The top's figures in the table are still those of run `top_closure`.
- Port skew: 46.1 ps at SS on the record input registers (run `top_closure`).
- SRAM clock pins: 108.0 ps at SS at worst on the slice's extraction, over
  Rev B's 90 ps. The frozen tree can't change them in Rev B; a buffer nearer
  to the pins (rows in the channels) is needed in Rev A.
- Rev B: the ECO stages of both levels now route every signal net again. No
  Rev B run on these databases, no views of record, no release.
- Mutant 90 of the slice's control draw survives (`u_drain.clearing` stuck
  at 0 in `idle`). It is equivalent: the own check `drain_proof`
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
