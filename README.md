# arganil-fidx: flow index builder

The flow index builder sits in the capture path of a 2x400GbE packet capture
storage controller. It takes one record per captured frame from the data
mover on a 384-bit AXI4-Stream, hashes each record's addresses and ports into
per-block filters, counts flows in per-block flow tables, and writes both out
as 128-bit index records on a second stream when a storage block closes. It
is built in ASAP7 at 1.2 GHz as a top level, `fidx`, holding six identical
hardened slices, `fidx_slice`, each with ten SRAM macros.

![Top level: six slices in three columns, their SRAMs in blue and cells in grey, the north copies of the column registers in the channel between the rows, and the south strip of top logic in orange, with the pins in red on the south edge](runs/top_layout.png)

The picture shows the Rev A top of run `top_crossing_drivers` with the slices of
run `slice_gate_enables`, and `runs/slice_layout.png` shows that slice. Both are drawn from the final databases by
`make layout-pictures`; the slice's alone by
`sh flow/common/picture.sh build/slice/6_final.odb build/views/slice_layout`.

## Targets

Figures name the run that gave them. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`; `build/` is not part of the repository. The
slice's figures come from run `slice_gate_enables`, built from the files of
commit `199b245`, which is signed off (SIGNOFF PASS). The top's come from run `top_crossing_drivers`, built from the files of
commit `e2dd749` on the views and GDS of the slice of run
`slice_gate_enables`, and signed off (SIGNOFF PASS) with the configuration and pending list of commit `3d791f1`; its own checks (`make own-checks`) pass on it. The Rev B slice's come from run `revb_slice_clock_layers`, built from the files of commit `65ed5d1` on the Rev A slice of run `slice_gate_enables`, which is signed off (SIGNOFF PASS).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice +4.5 ps at SS (+8.6 ps on the flow's extraction); top +37.8 ps at SS, every corner and mode; flat timing of both levels +20.1 ps | sign-off runs `slice_gate_enables`, `top_crossing_drivers`; own `flat_timing` check |
| Hold at SS and FF, 5 ps | slack at least 0 | slice +0.6 ps at FF (the returns' output hold), every mode and corner; top +3.3 ps at FF (`rec_tdata[2]` into `u_ingress/in_data[2]`), every mode and corner; flat timing +3.2 ps at FF | sign-off runs `slice_gate_enables`, `top_crossing_drivers`; own `flat_timing` check |
| Data-net transition | 120 ps | slice none over; top none over at SS, TT and FF, worst 118.5 ps at SS (`wire34877/A`, a crossing over a south slice); 202 over in run `top_rehang_gates` | sign-off runs `slice_gate_enables`, `top_crossing_drivers` |
| Port register skew, clock-pin slew | 41.7 ps, 60 ps at TT | slice pass (register skew 44.2 ps at SS, slew 30.2 ps at TT, own clock check); top 40.6 ps at SS, 37.0 ps at TT, 35.3 ps at FF, clock-pin slew 49.1 ps at TT (52.1 ps at SS in run `top_rehang_gates`) | sign-off runs `slice_gate_enables`, `top_crossing_drivers`, own `clock` checks |
| SLVT share | at most 28% of cells | slice 1.8%, top 5.8% | own `targets` checks (`slice_gate_enables`, `top_crossing_drivers`) |
| Slice utilization | 52% | 52.3% final | own `targets` check, `slice_gate_enables` |
| Top channels, aspect | at most 12 um, 1.8 to 2.2 | 11.88 um widest, 1.90 | own `targets` check, `top_crossing_drivers` |
| Outlines | at most 16,600 and 133,000 um2 | slice 151.902 x 105.84 um (16,077 um2), top 495.936 x 260.55 um (129,216 um2) | `slice_gate_enables`, `top_crossing_drivers` |
| Hold buffers | under 8% of cell area per level | slice 6.20%, top 4.99% | own `targets` checks (`slice_gate_enables`, `top_crossing_drivers`) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.62%; top 1.98% (VSS) and 1.94% (VDD), 607.9 mW in all on the workload at TT | sign-off runs `slice_gate_enables`, `top_crossing_drivers` |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 31,118 final; top 17,224 synthesized, 38,670 final | sign-off runs, `slice_gate_enables` and `top_crossing_drivers` metrics |
| Rev B: added and moved instances | at most 3% per level | slice 2.76% (828 added, 0 moved, 221 resized of 29,977); top 0.62% (231 added, 0 moved, 69 resized of 36,998), not signed off | goals of the Rev B sign-off run `revb_slice_clock_layers`; stage report of run `revb_top_crossing_rule` |
| Rev B: hold with 10 ps, transition 90 ps | slack at least 0, none over | slice setup +5.4 ps at SS, hold +4.2 ps at FF, none over 90 ps; top setup +16.1 ps at SS, hold +1.6 ps at FF, 18 pins over 90 ps (flow's extraction, not signed off) | sign-off run `revb_slice_clock_layers`; stage reports of run `revb_top_crossing_rule` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | slice passes with one survivor in the control draw (number 90, proved equivalent by the own `drain_proof` check); top passes (27 of 30, survivors 2, 16, 17; 20 of 20 in control) | `slice_gate_enables`, `top_crossing_drivers` |

## Status

The slice `fidx_slice` is signed off: `signoff run signoff/fidx_slice.toml`
ends in SIGNOFF PASS (29 checks passed, 5 not applicable) on run
`slice_gate_enables`, built from commit `199b245`, and so is its Rev B:
`signoff run signoff/fidx_slice_revb.toml` ends in SIGNOFF PASS (29 checks
passed) on run `revb_slice_clock_layers`, built from commit `65ed5d1`. The
Rev A top `fidx` is signed off: `signoff run signoff/fidx.toml --record`
ends in SIGNOFF PASS (30 checks passed, 4 not applicable) on run
`top_crossing_drivers`, built from commit `e2dd749` and judged with the
files of commit `3d791f1`. The Rev B top is not signed off, and there is no
release. Every open item stands in `signoff/pending` with its figure and
cause, or below.

Closed in this pass:
- Own checks on both levels pass (`make own-checks` on run
  `top_crossing_drivers`): scan shift through every chain, scan noise on
  the final netlists, four-state reset, targets (top SLVT 5.8%, hold
  buffers 4.99%, widest channel 11.88 um, aspect 1.90), clocks, latency
  (9 cycles) and flat timing (setup +20.1 ps at SS, hold +3.2 ps at FF,
  every corner and mode).
- Top sign-off (run `top_crossing_drivers`): SIGNOFF PASS. A first run
  failed its `electrical` and `clocks` checks only because nothing failed
  under the pending rows of slew and port skew any more; it was stopped and
  the rows were removed (commit `3d791f1`) before the whole run of record.
- Top crossings over the south slices (run `top_crossing_drivers`, from
  commit `e2dd749`). The 1,385 two-pin nets that hop about 110 um over a
  south slice on M7 get `BUFx24` SLVT drivers at global routing; on the
  routed extraction 8 were still over 120 ps (59 in run
  `top_channel_blockages`), and the hold stage gives those a rule of three
  times M7's minimum spacing, since their capacitance is mostly coupling.
  The final top has no pin over 120 ps on the flow's extraction, setup
  +37.8 ps at SS and hold +5.0 ps at FF; sign-off reads 118.5 ps at worst.
- Top hold stage converges: after its 121 hold buffers, every signal net
  is routed again from its kept guide (clock nets keep their wires), and
  the router ended with no marker (11,439 markers after the first
  iteration, 0 after the seventh), where routing only the new cells' nets
  had stalled at 310 markers after DRT-1231 (run `top_channel_blockages`).
- Rev B slice signed off (run `revb_slice_clock_layers`: setup +5.4 ps at
  SS, hold +4.2 ps at FF, no pin over 90 ps, 2.76% of the allowance).
- Views written by make, one corner to a session: the slice's of both
  revisions (`make views-slice-reva`, `views-slice-revb`) and the Rev A
  top's (`make views-top-reva`, on the signed-off top): GDS, LEF, Liberty
  and SPEF at SS, TT and FF, netlist and the SDC of each mode, in
  `build/views` (not committed).
- CI (`make ci`, empty HOME) passed on clean clones of commits `2fe816c`,
  `9ea1b63`, `00c3991`, `8a00bf6`, `4e1cc05`, `67ab5c6` and `36c80de`.

Open:
- Rev B top: on the final top of run `top_crossing_drivers`, `make
  revb-exposure` finds 187 data pins over 90 ps on 155 nets, 1 endpoint
  under 5 ps of hold and 10 clock pins over 90 ps, the leaf buffers on one
  branch net (`clknet_2_2__leaf_core_clk_regs`, up to 112.1 ps at FF),
  which the top's ECO does not yet mend; on its routed extraction before
  the hold stage, 217 pins were over 90 ps at SS, 112 of them crossings (a
  diagnostic session). Its ECO now gives those crossings the same spacing rule and new
  guides and holds every crossing during its transition repair (commit
  `57e91f8`). Its first run on this top (`make top-revb-gds`, run
  `revb_top_crossing_rule`) added 231 cells, moved none and resized 69 of
  36,998 (0.62% against 3%), routed with no marker, and reads on its own
  extraction setup +16.1 ps at SS, hold +1.6 ps at FF with 10 ps, and 18
  pins over 90 ps at SS: 10 leaf-buffer inputs on one branch net of the
  frozen register tree (up to 111.9 ps) and 8 data pins (up to 117.7 ps).
  A partial sign-off (`--only timing,electrical,clocks,goals,frozen`)
  passed slack, clocks and frozen and failed electrical on the same 18
  pins; no whole sign-off of the Rev B top was run
  (`runs/revb_top_crossing_rule.rst`).
- No Rev B top views (its database is not signed off), no release.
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
