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
figures below are those of release 1.0 (runs `slice_gate_enables`,
`top_crossing_drivers`, `revb_slice_clock_layers`, `revb_top_local_wires`),
which was signed off on the RTL before commits `6bb9b9e` and `9743e9b`.
Those commits change the top's RTL (the latency drop edge, and resets that
reach the logic at one clock edge), so the top and its Rev B ECO are laid out
again, and the table holds for the earlier RTL until the rebuild's runs
replace its rows (Status). The slice's RTL is unchanged. The Rev B slice's
figures are those of run `rebuild_revb_slice_2`, which keeps the clock
tree's wires as Rev A routed them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, uniform keys, `rec_tvalid` always high | at least 0.9 records per cycle | 0.9715 at `QUEUE_DEPTH` 6 (queueing model 0.973) | bench `workload`, `model/queueing.py` |
| Latency, accept to bits and entry written | at most 9 cycles | 9 worst case (three rows of one bank), 7 bank and 6 flow path typical | bench `latency` |
| Core clock, setup at SS with 5% OCV, 25 ps | 833.3 ps, slack at least 0 | slice +4.5 ps at SS (+8.6 ps on the flow's extraction); top +37.8 ps at SS, every corner and mode; flat timing of both levels +20.1 ps | sign-off runs `slice_gate_enables`, `top_crossing_drivers`; own `flat_timing` check |
| Hold at SS and FF, 5 ps | slack at least 0 | slice +0.6 ps at FF (the returns' output hold), every mode and corner; top +3.3 ps at FF (`rec_tdata[2]` into `u_ingress/in_data[2]`), every mode and corner; flat timing +3.2 ps at FF | sign-off runs `slice_gate_enables`, `top_crossing_drivers`; own `flat_timing` check |
| Data-net transition | 120 ps | slice none over; top none over at SS, TT and FF, worst 118.5 ps at SS (`wire34877/A`, a crossing over a south slice); 202 over in run `top_rehang_gates` | sign-off runs `slice_gate_enables`, `top_crossing_drivers` |
| Port register skew, clock-pin slew | 41.7 ps, 60 ps at TT | slice pass (register skew 44.2 ps at SS, slew 30.2 ps at TT, own clock check); top 40.6 ps at SS, 37.0 ps at TT, 35.3 ps at FF, clock-pin slew 49.1 ps at TT (52.1 ps at SS in run `top_rehang_gates`) | sign-off runs `slice_gate_enables`, `top_crossing_drivers`, own `clock` checks |
| SLVT share | at most 28% of cells | slice 1.8%, top 5.8%; Rev B slice 2.8% (run `rebuild_revb_slice_2`), top 6.0% | own `targets` checks (`slice_gate_enables`, `top_crossing_drivers`, `rebuild_revb_slice_2`, `revb_top_local_wires`) |
| Slice utilization | 52% | 52.3% final | own `targets` check, `slice_gate_enables` |
| Top channels, aspect | at most 12 um, 1.8 to 2.2 | 11.88 um widest, 1.90 | own `targets` check, `top_crossing_drivers` |
| Outlines | at most 16,600 and 133,000 um2 | slice 151.902 x 105.84 um (16,077 um2), top 495.936 x 260.55 um (129,216 um2) | `slice_gate_enables`, `top_crossing_drivers` |
| Hold buffers | under 8% of cell area per level | slice 7.07%, top 5.22%; Rev B slice 6.96% (run `rebuild_revb_slice_2`), top 5.33% (6.20% and 4.99% were read before the check counted the buffers inside modules) | own `targets` checks at commit `71c884b` (`slice_gate_enables`, `top_crossing_drivers`, `revb_top_local_wires`) and at commit `7e735ec` (`rebuild_revb_slice_2`) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.62%; top 1.98% (VSS) and 1.94% (VDD), 607.9 mW in all on the workload at TT | sign-off runs `slice_gate_enables`, `top_crossing_drivers` |
| Cells | slice about 22,000, top about 18,000 | slice 23,321 synthesized, 31,118 final; top 17,224 synthesized, 38,670 final | sign-off runs, `slice_gate_enables` and `top_crossing_drivers` metrics |
| Rev B: added and moved instances | at most 3% per level | slice 2.83% (846 added, 0 moved, 210 resized of 29,922; run `rebuild_revb_slice_2`); top 0.67% (249 added, 0 moved, 69 resized of 36,998) | goals of the Rev B sign-off runs `rebuild_revb_slice_2`, `revb_top_local_wires` |
| Rev B: hold with 10 ps, transition 90 ps | slack at least 0, none over | slice setup +5.1 ps at SS, hold +3.2 ps at FF, none over 90 ps (worst 88.4 ps at SS, the table SRAM's clock pin; run `rebuild_revb_slice_2`); top setup +16.1 ps at SS, hold +3.3 ps at FF, none over 90 ps (worst 89.25 ps at SS, `u_hash/place24629/A`), 608.47 mW, IR drop 1.98% | sign-off runs `rebuild_revb_slice_2`, `revb_top_local_wires` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | slice passes with one survivor in the control draw (number 90, proved equivalent by the own `drain_proof` check); top passes (27 of 30, survivors 2, 16, 17; 20 of 20 in control) | `slice_gate_enables`, `top_crossing_drivers` |

## Status

Not signed off at this commit. Release 1.0 was signed off on the earlier
RTL; its databases are not kept. What has changed since, and the state of
the rebuild:

- Latency registers: a record or marker accepted two edges after the write
  edge no longer drops the measurement (commit `6bb9b9e`). The `latency`
  run tests both sides of that edge and fails on the earlier RTL.
- Resets: each domain's logic takes its reset from a second synchronizer, so
  every flop enters reset at one clock edge, and the index FIFO's write
  pointer is cleared only while the read side holds (commit `9743e9b`, top
  chapter, Resets). After a core reset alone up to three words already in
  the FIFO may follow the presented beat (interface chapter, Resets). The
  own check `reset_skew` (`make check-reset-skew`, in `make ci`) holds each
  read-side flop one storage edge late at the reset; the earlier RTL fails
  it.
- The slice alone at its ports: the own check `slice_ports`
  (`make check-slice-ports`, in `make ci` with its planted faults) builds a
  bench of the slice at `QUEUE_DEPTH` 6, 8 and 16, which the sign-off bench
  cannot reach, since it runs the slice inside the top at the default depth.
  It checks the outputs after every reset edge and through the clear, every
  drained word against a model, and fills each bank queue to its depth. It
  fails on two one-line faults of the slice, planted by `make ci` and by the
  slice's sign-off configuration (`[[fault]]`): `bc_ready` high in reset,
  at every depth, and a bank queue count one bit short, at 8 and 16. Read
  from the RTL, the sign-off bench can show neither. At depth 6 the second
  fault changes nothing (`$clog2(6)` and `$clog2(7)` are both 3), so no
  output at the default depth can show it. At the top, the ingress raises
  `rec_tready` only after every slice's `st_init_done` is registered high,
  so the first fault reaches no output of `fidx` (own checks chapter, Slice
  at its ports).
- The own-check gates judge the verdict field of each `CHECK` line
  (`scripts/verdicts.sh`, shown failing in `make ci`), and the Rev B slice's
  configuration holds Rev A's port budgets.
- The top's function check passes at this RTL: bench 16 of 16, coverage 100%
  of lines and branches, mutants 26 of 30 (survivors 2, 15, 17 and 18) and
  20 of 20 in control.
- The Rev B ECO keeps every clock net's wire and non-default rule as Rev A
  routed them (`eco/frozen_clock.tcl`, Rev B chapter, Clock wires). It no
  longer draws a clock net again or takes the tree's rules off, as the ECO
  of release 1.0 did. That ECO's procedures which the current one no longer
  uses (`clear_tree_ndrs`, `slow_macro_clock_nets`, `renew_net`) are kept in
  `eco/release_1_0.tcl`, which no stage, make target or CI step reads; they
  run with the scripts and make files at commit `17f29d9`. The own
  check `clock_wires` (`make check-clock-wires-slice`, `-top`, in
  `make own-checks-revb`) compares them with Rev A and is shown failing on
  an altered copy (`make check-demos`). The router checks no corner
  spacing against the held wires, so the ECO patches each one left on its
  signal net, checked by the router's own checker (Known weaknesses). A
  third slice session (`6_1_slew`) repairs the transition left on the
  second session's routing and routes only the nets that it changes.
- The layout of both levels is built again from these commits
  (`runs/reset_edges.rst`). The machine's build folder was empty at the
  start of each of the last four sessions, so each built the layout again
  from the committed files. Alone on the machine, the Rev A slice took
  1 h 42 min to its views on six threads (run `rebuild_slice_3`) and its
  Rev B ECO about an hour on ten. The Rev A top took over five hours from
  the slice's views to its first hold stage in run `rebuild_top` (eight
  threads, beside the Rev B slice), and two hold stages that route every
  signal net again, its final stage and a sign-off of about an hour come
  after that. So slice and top together do not fit in one session from an
  empty build folder, and no top has yet finished at this RTL.

For each level and revision, the last layout that finished and its verdict,
and the state at this commit:

| Level | Last finished layout | Verdict | State at this commit |
|---|---|---|---|
| Rev A slice | run `rebuild_slice_4`, stages at commits `25e5c97` (to `5_route`) and `4bb7956` (the rest), the slice's files the same at both but for the mend of `44855b0` in `5_2_eco` | SIGNOFF PASS, 30 checks: setup +4.8 ps at SS, hold +0.6 ps at FF, utilization 52.3%, 96.53 mW at TT, IR drop 0.62%; own checks targets (SLVT 1.8%, hold buffers 7.05%), clock (register skew 46.0 ps at SS, slew 30.6 ps at TT) and scan shift pass | done |
| Rev A top | at this RTL: none. On the earlier RTL: the clean rebuild's fourth top, commit `a762aa8` (`runs/release_clean_rebuild.rst`) | SIGNOFF PASS, 31 checks (earlier RTL) | run `rebuild_top_2` (commit `4bb7956`, on the slice of run `rebuild_slice_4`, eight threads) routed with no overflow and no marker and read setup +20.2 ps at SS and hold -12.6 ps at FF on the routed extraction (`5_2_eco`); it was in its first hold stage `5_3_hold` when this commit was made, with `5_4_hold`, the final stage and its sign-off still to come |
| Rev B slice | run `rebuild_revb_slice_2`, on the slice of run `rebuild_slice_3`; stages at commits `5d4a65b` (first and second sessions) and `7e735ec` (the rest) | SIGNOFF PASS, 30 checks (a run with `--record`, then one without it): setup +5.1 ps at SS, hold +3.2 ps at FF with 10 ps, worst transition 88.4 ps, added and moved 2.83%, no corner spacing; own checks clock wires (407 nets as Rev A routed them), targets (SLVT 2.8%, hold buffers 6.96%), clock and scan shift pass | rebuilt at commit `4bb7956` on the slice of run `rebuild_slice_4` (run `rebuild_revb_slice_3`, with the bracketed-name mend): SIGNOFF FAIL, 26 passed, on the table SRAM's clock pin at 97.1 ps at SS on its held wire, one corner spacing on M2 beside a held clock wire, and the record (added and moved 2.66% against 2.83%); setup +5.8 ps at SS, hold +2.9 ps at FF; own checks clock wires (407 nets), targets, clock and scan shift pass; open in `signoff/pending` |
| Rev B top | at this RTL: none. On the earlier RTL, with release 1.0's ECO that drew clock nets again: run `revb_top_local_wires`, commit `ea8f41d` | SIGNOFF PASS, 31 checks (earlier RTL) | not started; it needs the Rev A top's final database |

The own checks that read both levels (flat timing, scan through the top,
`scan_in` noise, top targets and clock) have not been run at this RTL.

In this session the build folder held no layout at its start, but it held
the previous session's check folders: it had not been replaced. The Rev A
slice took about two hours to its final database on twelve threads, and
the top from the slice's views to `5_3_hold` 3 h 40 min on eight
(global routing 70 minutes, detailed routing 1 h 55 min, run `rebuild_top_2`). If the
folder is kept, the next session goes on from the stamps of `5_3_hold`.

Known weaknesses:
- Mutant 90 of the slice's control draw survives; it is equivalent, as the
  own check `drain_proof` (`make check-drain-proof`, also in `make ci`)
  proves by k-induction on the RTL. Of the top's survivors, 15 releases the
  storage-side clear synchronizer two edges early and 18 keeps one SRAM's
  chip enable high. Read from the RTL, neither changes an output (the second
  synchronizer and the FIFO's hold flag still hold the storage side, and an
  idle read is not used), but neither is proved, and no test reaches them.
- The sign-off's mutant draw reads the slice at the default `QUEUE_DEPTH`
  only. The own check `slice_ports` runs the other accepted depths (8 and
  16), one seed and one `slice_id` each, and no mutant draw of its own has
  been run against it: it is shown failing on the two faults above alone.
  A fault that shows only at depths other than 6 and is outside what that
  bench checks (for instance the timing of `st_bank_busy`, which it reads
  only at the end of a run) can still pass.
- The slice's clock tree stage does not repeat from run to run at the same
  thread count (`runs/release_clean_rebuild.rst`), and in run
  `rebuild_slice_2` the repair at global routing did not either
  (`runs/reset_edges.rst`).
- The Rev B detailed router checks no corner spacing against the held clock
  wires, which it sees as special shapes. The ECO searches for such
  spacings after routing, at corners convex in both nets' shapes, caps the
  held shapes found and routes those signal nets again once, then patches
  each one left on its signal net, checked window by window by the
  router's own checker in a session of its own (`eco/frozen_clock.tcl`,
  `eco/window_drc.tcl`). In run `rebuild_revb_slice_2` all 85 left after
  the caps round were patched, and the sign-off's routing and DRC checks
  found none. A patch (10 to 28 nm long in that run) runs the signal shape
  up to 20 nm beside the held one at the layer's spacing, not at a clock
  net's non-default spacing. A pair that no patch clears is routed again once more and then
  left to the sign-off; one such was met in a trial on the first session's
  database (another net's line end 38 nm away on its track), none in the
  run. The top's ECO has not been run with the patches.
- Up to commit `1f690bf`, the ECO and hold procedures looked a name that
  the timer or the router prints up in the database as printed, with bare
  brackets, where the database escapes them. So `swap_slew_drivers`,
  `slow_sink_nets` and the top's crossing search in `5_3_hold` skipped
  every cell or net under a generate block (such as `g_queue[*]` of the
  slice or `u_broadcast/g_column[0]` of the top) without a message, and,
  by reading the code, `route_eco`, the slice's `5_2_eco` and the Rev B
  top's crossing list (`eco/fidx.tcl`) would have stopped on such a name. Every finished layout
  named in the table above was made with them so; in run
  `rebuild_revb_slice_2` a `BUFx24` of 39 loads under `g_queue[*]` kept its
  LVT master at 96 ps and the repair buffered its net instead. Commit
  `44855b0` looks each name up with its brackets escaped (`find_db_inst`,
  `find_db_iterm`, `eco/common.tcl`) or through the timer's object; on the
  slice's `2_5_pdn` database the printed names gave no object before and
  the escaped ones after (a diagnostic session, not in the repository).
  The layouts of the
  rebuild in progress are the first to run with it.
- To undo a patch, the ECO keeps a copy of the net's wire that no net
  owns; destroying it prints ODB-0062 ("This wire has no net", 82 times in
  the second session of run `rebuild_revb_slice_2`). Whether the copies
  stay in the database was not read; the sign-off passed on it.
- Routing only the nets of changed cells beside the held clock wires
  stalled at 90 markers with 265 nets in the Rev B slice's second session
  (run `reset_edges_revb_slice`), so that session routes every signal net
  again, as the first does. The cause of the stall was not found. The
  third session (`6_1_slew`) routes only its seven nets, which ended clean
  in run `rebuild_revb_slice_2`.
- On the routed Rev A top at this RTL (before its hold stages), the clock
  pin `clkbuf_split_47/A` read 97.1 ps at SS. The top's ECO now holds such
  a net with one track of clearance (`eco/fidx_clock_clearance.tcl`), which
  has not been run; the pin may stay over the Rev B limit of 90 ps.
- The top's Rev B ECO has not been run with the clock wires held. On the
  earlier RTL, ten leaf buffer inputs on `clknet_2_2__leaf_core_clk_regs`
  read up to 111.9 ps at SS on their Rev A wire, which that ECO drew again;
  held, they may stay over the Rev B limit of 90 ps.

## Release 1.0 (earlier RTL)

`signoff run --release` (each with its own `--out`) ended in SIGNOFF PASS on
all four configurations, on the databases of the runs above
(`runs/release_1_0.rst`):

| Configuration | Run | Verdict |
|---|---|---|
| `signoff/fidx_slice.toml` | `slice_gate_enables` | SIGNOFF PASS, 30 passed |
| `signoff/fidx.toml` | `top_crossing_drivers` | SIGNOFF PASS, 31 passed |
| `signoff/fidx_slice_revb.toml` | `revb_slice_clock_layers` | SIGNOFF PASS, 30 passed. Its ECO took the tree's non-default rules off every clock net, routed clock nets again and drew the table SRAM's clock net again on M5 and M6, so it changed the clock tree that the statement of work freezes for Revision B; the sign-off's `frozen` check compares cells, places and sinks only |
| `signoff/fidx_revb.toml` | `revb_top_local_wires` | SIGNOFF PASS, 31 passed. The same ECO changed the frozen clock tree here: the mean insertion at SS went from 495.1 to 499.9 ps on `core_clk` and from 202.8 to 217.3 ps on `stg_clk` (sign-off runs `top_crossing_drivers` and `revb_top_local_wires`, integration notes) |

Release 1.0's databases were made stage by stage, not by one `make signoff`
on a clean checkout, and the clean rebuild of that RTL was not completed
(`runs/release_clean_rebuild.rst`).

The `signoff` command is the project's sign-off; the scripts in `scripts/`
cover only what it does not measure (scan shift through every chain, the
final netlists' outputs unchanged by random `scan_in` in func traffic, a
four-state reset simulation, the FIFO read side under reset skew, the slice
alone at its ports at each accepted `QUEUE_DEPTH`, the drain's invariant
proof, flat timing, utilization, channels, SLVT and hold-buffer shares,
latency and clock trees).

## Using the repository

| Path | Content |
|---|---|
| `doc/` | specification (`specification.rst`, `interface.rst`, `slice.rst`, `top.rst`), testbench, flow chapters, own checks, integration notes, design review |
| `rtl/` | SystemVerilog of both levels; SRAMs, clock gates and synchronizers behind the wrappers in `rtl/lib/` |
| `tb/` | self-checking top-level testbench, the benches of the slice at its ports and of the reset skew, and the SRAM models |
| `model/`, `tests/` | Python reference and queueing models, directed test cases, model tests, demonstrations of the own checks |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages of each level |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's tests, the drain's proof, the reset skew check, the
slice's port check at `QUEUE_DEPTH` 6, 8 and 16 on the RTL and on its two
planted faults, the own-check gate on failing summaries, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the bench's RTL runs with `scan_in` random and at 0 compared
cycle by cycle, the slice's flow through placement with its flow and floorplan
checks, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. `make signoff` rebuilds both levels to GDS and runs the
whole sign-off and the project's own scripts, then the Rev B ECO of both
levels (`make eco`) and its sign-off, and `make views` writes the
hand-off views of both levels and revisions into `build/views` (integration
notes, Views). The top is built on views of
the routed slice, so its stages start once the slice's final database and
extraction exist.

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with yices, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy. Only `SIGNOFF PASS` from `signoff` counts as signed off.
