# arganil-fidx: flow index builder

The flow index builder sits in the capture path of a 2x400GbE packet capture
storage controller. It takes one record per captured frame from the data
mover on a 384-bit AXI4-Stream, hashes each record's addresses and ports into
per-block filters, counts flows in per-block flow tables, and writes both out
as 128-bit index records on a second stream when a storage block closes. It
is built in ASAP7 at 1.2 GHz as a top level, `fidx`, holding six identical
hardened slices, `fidx_slice`, each with ten SRAM macros.

![Top level: six slices in three columns, their SRAMs in blue and cells in grey, the north copies of the column registers in the channel between the rows, and the south strip of top logic in orange, with the pins in red on the south edge](runs/top_layout.png)

The picture shows the Rev A top of run `top_one_round` with the slices of
run `slice_gate_enables`, and `runs/slice_layout.png` shows that slice. Both are drawn from the final databases by
`make layout-pictures`; the slice's alone by
`sh flow/common/picture.sh build/slice/6_final.odb build/views/slice_layout`.

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository. The
slice's figures come from run `slice_gate_enables`, built from the files of
commit `199b245`, which is signed off (SIGNOFF PASS). The top's come from run `top_one_round`, built from the files of
commit `81b17df` on the views of the routed slice of run `slice_clock_wires`
and signed off with the views and GDS of run `slice_gate_enables`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice +4.5 ps at SS (+8.6 ps on the flow's extraction); top +11.8 ps, every corner and mode; flat timing of both levels +11.8 ps | sign-off runs `slice_gate_enables`, `top_one_round`; own `flat_timing` check |
| Hold at SS and FF, 5 ps | slack at least 0 | slice +0.6 ps at FF (the returns' output hold), every mode and corner; top +3.2 ps at FF, every mode and corner; flat timing +2.6 ps at FF | sign-off runs `slice_gate_enables`, `top_one_round`; own `flat_timing` check |
| Data-net transition | 120 ps | slice none over; top 317 pins over at SS, worst 265.8 ps | sign-off runs `slice_gate_enables`, `top_one_round` |
| Port register skew, clock-pin slew | 41.7 ps, 60 ps at TT | slice pass (register skew 44.2 ps at SS, slew 30.2 ps at TT, own clock check); top 77.4 ps at SS, 60.0 at TT, 50.3 at FF, slew 47.2 ps (run `top_one_round`) | sign-off runs, own `clock` checks |
| SLVT share | at most 28% of cells | slice 1.8%, top 2.5% | own `targets` checks (`slice_gate_enables`, `top_one_round`) |
| Slice utilization | 52% | 52.3% final | own `targets` check, `slice_gate_enables` |
| Top channels, aspect | at most 12 um, 1.8 to 2.2 | 11.88 um widest, 1.90 | own `targets` check, `top_one_round` |
| Outlines | at most 16,600 and 133,000 um2 | slice 151.902 x 105.84 um (16,077 um2), top 495.936 x 260.55 um (129,216 um2) | `slice_gate_enables`, `top_one_round` |
| Hold buffers | under 8% of cell area per level | slice 6.20%, top 5.95% | own `targets` checks (`slice_gate_enables`, `top_one_round`) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.62%; top 1.98% with each slice loaded with its own 96.58 mW (606.07 mW in all) | sign-off runs `slice_gate_enables`, `top_one_round` |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 31,118 final; top 17,224 synthesized, 39,767 final | sign-off runs, `slice_gate_enables` and `top_one_round` metrics |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | slice passes with one survivor in the control draw (number 90, proved equivalent by the own `drain_proof` check); top passes (survivors 2, 16, 17) | `slice_gate_enables`, `top_one_round` |

## Status

The slice `fidx_slice` is signed off: `signoff run signoff/fidx_slice.toml`
ends in SIGNOFF PASS (29 checks passed, 5 not applicable) on run
`slice_gate_enables`, built from commit `199b245`. The top `fidx` is not
signed off. Every open item stands in `signoff/pending` with its figure and
cause.

Closed in this pass:
- Slice setup: the last miss (-0.8 ps at a clock gate's enable, run
  `slice_clock_wires`) is closed in the slice's ECO stage. A clock gate
  whose enable is within 30 ps of setup, and whose enable drives only that
  gate, gets the enable's driver moved beside it (five drivers moved, 19.5
  to 35.6 um). Nets that the repair changes are now estimated from
  placement; before, they carried only their pins' load. Sign-off reads
  +4.5 ps at SS and +0.6 ps of hold at FF.
- The move lengthened one input net of the moved `AOI21x1` (125.0 ps of
  slew at SS in a first sign-off); `5_3_eco` now swaps the driver of each
  net over the slew limit to its SLVT twin on the extracted wires.
- The slice's own targets (52.3%, SLVT 1.8%, hold buffers 6.20%), clock
  (skew 44.2 ps at SS, slew 30.2 ps at TT) and scan shift (4 chains of 947
  flops) checks pass on it, and flat timing with the top (below).
- Mutant 90 of the slice's control draw is proved equivalent (below).
- The top's global route stage repairs slews in one round, not three: the
  second and third rounds of run `top_slew_rounds` left more violations
  than the first (379 and 398 against 365) and took most of its 2 h 40 min.
- Top setup and hold: run `top_one_round`, built on the routed slice's
  views, meets setup (+11.8 ps at SS) and hold (+3.2 ps at FF) at every
  corner and mode; the returns' hold miss of run `top_closure` (-32.1 ps)
  is gone. The own flat timing check of both levels passes in all six
  sessions (+11.8 ps setup, +2.6 ps hold at FF in func), as do the top's
  targets, clock, latency (9 cycles) and four-state reset checks.
- CI (`make ci`, empty HOME) passed on clean clones of commits `a15a39b`
  and `00e5886`.

Open:
- Top slew: 317 pins over 120 ps at SS (worst 265.8 ps), the inputs of
  repeaters at the far end of about 118 um vertical nets from the strip to
  the row channel. A diagnostic session found that 204 of the 316 nets run
  mostly on M3 in the vertical channels between the slice columns and at
  the die's edges (23,101 um of M3 against 5,293 um of M7 on those nets),
  about 28 ohm/um after extraction (4.6 kohm on the worst net), which the
  repair at global routing did not foresee. The open fix is to keep those
  runs off M3 in the channels at global routing, so that they take M5 or
  M7; see `runs/top_one_round.rst`. With that and the split clock leaves,
  run `top_split_leaves` (global routing only) reads 19 pins over 120 ps
  on the estimates against 35, setup +25.8 ps and hold +0.4 ps; not routed.
- Top port skew: 77.4 ps at SS (60.0 at TT, 50.3 at FF) against 41.7 ps,
  8 of 341 port registers. The worst, record input registers of
  `u_ingress`, take their clock through a buffer that `repair_clock_nets`
  put in series on a long leaf wire in the top's clock tree stage. The
  clock tree stage now splits wide leaves first (commit `3e5500b`): at
  `4_cts` on estimated wires the worst offset fell from 73.6 to 46.4 ps (3
  registers over, behind one clock gate); not yet routed.
- The top of run `top_one_round` was built on the views of run
  `slice_clock_wires` while the slice was rebuilt; a clean `make signoff`
  builds it on the views of run `slice_gate_enables`.
- SRAM clock pins: 108.1 ps at SS at worst on the slice's extraction, over
  Rev B's 90 ps. The frozen tree can't change them in Rev B; a buffer nearer
  to the pins (rows in the channels) is needed in Rev A.
- Rev B: the slice's ECO (run `revb_slice_gate_enables`, 2.19% of the
  3% allowance) fails sign-off on output hold (-4.6 ps at FF on
  `dr_data[53]`) and 11 pins over 90 ps, the SRAM clock pin among them. No
  Rev B top, no views of record, no release.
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
