Own sign-off checks
===================

The flow index builder is signed off by the ``signoff`` command at both
levels, ``fidx_slice`` and ``fidx``, and by the project's own scripts in
``scripts/``. The scripts measure what the command does not: the scan chains
through the final netlists, the outputs of the final netlists with
``scan_in`` random in func traffic, the reset behaviour in four states, the
slice alone at its ports at each accepted ``QUEUE_DEPTH``, the floorplan and
cell targets of the specification, the uncontended latency, the clock trees at
every corner and the timing across the hierarchy.

Every script prints one summary line, ``CHECK name PASS figure`` or
``CHECK name FAIL figure``, and exits with a non-zero status when its target
is missed. A missing file, tool or result line is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Target
     - Make target
   * - Scan shift
     - ``scripts/scan_shift.py``
     - every chain of each level shifts a pattern from ``scan_in`` to
       ``scan_out`` over its listed length
     - ``check-scan-slice``, ``check-scan-top``
   * - Scan inputs in func traffic
     - ``scripts/scan_noise.py``
     - the outputs are the same cycle for cycle with ``scan_in`` random and
       at 0, and the bench passes with both
     - ``check-scan-noise``, and ``check-scan-noise-rtl`` in ``make ci``
   * - Reset in four states
     - ``scripts/reset_xcheck.py``
     - no control output is unknown once a reset has acted
     - ``check-reset``
   * - Reset arrival skew
     - ``scripts/reset_skew.py`` with ``tb/fidx_reset_skew_tb.sv``
     - after a core reset alone, the ``idx_`` stream keeps the FIFO's order,
       sends no word twice, at most three words already in the FIFO follow
       the presented beat and an open block is closed by a cut beat, also
       when one read-side flop takes the FIFO reset one storage edge late
     - ``check-reset-skew``, also in ``make ci``
   * - Slice at its ports
     - ``scripts/slice_ports.py`` with ``tb/fidx_slice_tb.sv``
     - at ``QUEUE_DEPTH`` 6, 8 and 16, the slice's outputs after a reset
       edge and through the clear, every drained word against a model, and
       each bank queue filled to ``QUEUE_DEPTH`` entries
     - ``check-slice-ports``; ``make ci`` runs it with its two planted
       faults (``check-slice-ports-faults``)
   * - Drain proof
     - ``scripts/prove_drain.py`` with ``tests/formal/fidx_slice_drain_props.sv``
     - after a reset the drain's ``clearing`` implies ``active`` and ``idle``
       equals ``!active``, proved by k-induction
     - ``check-drain-proof``, also in ``make ci``
   * - Targets
     - ``scripts/targets.tcl``
     - slice utilization 52% (49% to 55%), top channels at most 12 um, SLVT
       at most 28% of cells, hold buffers under 8% of cell area
     - ``check-targets-slice``, ``check-targets-top``
   * - Latency
     - ``scripts/latency.py``
     - at most 9 cycles from a record accepted to its bits and entry written
     - ``check-latency``
   * - Clock
     - ``scripts/clock.py`` with ``flow/common/clock_report.tcl``
     - register clock-pin slew at most 60 ps and SRAM clock-pin slew at most
       120 ps at the typical corner
     - ``check-clock-slice``, ``check-clock-top``
   * - Flat timing
     - ``flow/fidx/flat_timing.tcl``
     - parasitics on every loaded net, and no negative setup or hold slack
       with both levels' netlists at SS, TT and FF in func and shift
     - ``check-flat-timing``
   * - Clock wires (Rev B)
     - ``scripts/clock_wires.tcl``
     - every clock net of the Rev B database has the wire, non-default rule
       and special flag of the Rev A database it started from
     - ``check-clock-wires-slice``, ``check-clock-wires-top``

The make targets stand in ``checks.mk``. They read the final databases
``build/slice/6_final.odb`` and ``build/top/6_final.odb``, the final netlists
``6_final.v`` beside them and each level's ``scan_chains.txt``. Other inputs
are given on make's command line (``CHECK_SLICE_DB``, ``CHECK_SLICE_NETLIST``,
``CHECK_TOP_DB``, ``CHECK_TOP_NETLIST``, ``CHECK_LATENCY_REPORT`` and the
others at the top of ``checks.mk``). Logs go to ``build/checks/logs``, and
each run's work files to ``build/checks``. The scripts use at most three
threads.

Scan shift
----------

The check simulates the final netlist of a level in Verilator, with every
functional input at 0, ``scan_en`` and ``test_mode`` at 1 and every clock
driven by one 100 MHz shift clock. Flops and latches start from a random
state. At the top, the top's netlist is simulated with the slice's final
netlist in all six instances, so that each top chain runs through its three
slice chains.

The cell models are read from the typical Liberty files of the three
threshold voltages with ``yosys read_liberty``. Yosys leaves out the
statetable of the ``ICG`` cells, so the script writes their model itself: a
latch that is open while ``CLK`` is low and holds ``ENA | SE``, followed by
an AND with ``CLK``. Tap, filler and decap cells get empty modules, and the
SRAMs take the models in ``tb/macros``. A cell that is still without a model
fails the check.

Each chain gets its own pseudo-random bit stream for its length L plus 256
cycles. From cycle L on, ``scan_out`` must equal the bit that entered L
cycles earlier, inverted when L is odd, since ``SDFH`` has only ``QN``. The
lengths come from ``scan_chains.txt``. A top chain is as long as its own
flops plus its three slice chains, and its lockup latch adds no cycle,
because the latch passes the last core bit while the clock is low. A cut
chain, a chain that skips or repeats a flop, and two crossed chains all fail.
Building the simulation takes about 1 minute for the slice and 6 minutes for
the top.

Scan inputs in func traffic
---------------------------

The check runs the testbench's ``workload``, ``cases`` and ``replies`` on
the top's final netlist, with the slice's in all six instances and the cell
models of the scan shift check, once with ``scan_in`` random on every cycle
and once with it at 0. It is the evidence for the setup-only false path on
the scan inputs in func mode, and is described with its results in the
testbench chapter (Testbench, Scan inputs in functional traffic).

Drain proof
-----------

Mutant 90 of the slice's control draw holds ``u_drain.clearing`` at 0 in
``idle = !active && !clearing``, and no test of the bench tells it apart. The
check proves that it can't be told apart. SymbiYosys reads the drain's RTL
with ``read_slang``, binds ``tests/formal/fidx_slice_drain_props.sv`` into it
and runs yices in prove mode (k-induction, depth 8, ``multiclock on``). Once
a reset has been seen, two immediate assertions must hold on every cycle:
``!clearing || active``, and ``idle == !active``, which is the mutant's
output. The clock gate cell is modelled without its latch as
``CLK & (ENA | SE)``; the properties read no gated clock.

A proof that is not finished (a base-case failure, an induction that fails
or an unknown result), a missing tool or source, or a model without an
assertion fails the check. ``make check-demos`` runs it once on the RTL and
once on a copy whose drain drops ``active`` at any issue, where the proof
must fail.

Reset arrival skew
------------------

The check builds the RTL top with the SRAM models and
``tb/fidx_reset_skew_tb.sv`` in Verilator. The bench runs index traffic that
keeps blocks closing, with ``idx_tready`` high, and lets ``core_rst_n`` fall
alone 20 ps, 5 ps and 300 ps before a ``stg_clk`` edge and at three random
offsets, early, in the middle and at the end of a drain, 90 resets in all. In
each of five cases one read-side flop that acts on the FIFO reset
(``read_held``, ``read_ptr``, ``read_gray`` or the egress's ``cut_pending``,
or none) is held at its old value across the edge at which the FIFO reset is
first seen and released just after the next edge, as if the reset reached it
one storage edge late. The ``idx_`` stream is checked against the words that
the FIFO wrote, in order, with no word twice, at most three words after the
presented beat and a cut beat for an open block. Zero-delay simulation shows
no such fault without the skew.

Slice at its ports
------------------

The sign-off bench drives the slice only inside the top, whose six
instances take the default ``QUEUE_DEPTH`` of 6, and the sign-off's bench may
not override a parameter. The top's own reset and its registered
``st_init_done`` also hide the slice's outputs while ``core_rst_n`` is low:
the ingress raises ``rec_tready`` only once every slice's ``st_init_done``
has been registered high, so ``bc_ready`` during the reset and in the first
cycle after it reaches no output of ``fidx``. This check runs the slice
alone.

``scripts/slice_ports.py`` builds ``tb/fidx_slice_tb.sv`` with the files
that ``designs/fidx_slice.json`` names, the SRAM models and the clock-gate
model of the scan shift check in Verilator (with ``--assert``, so the RTL's
assertions act), once for each of ``QUEUE_DEPTH`` 6, 8 and 16, the default,
the plan and the largest accepted value (specification chapter, Sizes). Each
build runs once, with seeds 1, 2 and 3 and ``slice_id`` 0, 3 and 5. The
three builds and runs take about a minute on one thread each.

The bench drives ``bc_`` as the top may: a beat in the cycle after edge t
only if ``bc_ready`` was high after edge t - 4, which gives the slice the four
further beats after a fall of ``bc_ready`` that the interface chapter
allows. ``dr_ready`` is drawn at random at a percentage that each phase sets.
A model of the open block, with the field hash of ``tb/fidx_tb_pkg.sv``,
gives the 769 words that each marker owes. The checks, in every cycle:

* after an edge at which ``core_rst_n`` is low, ``bc_ready``,
  ``st_init_done``, ``st_swapped``, ``st_bank_busy``, ``st_flow_busy`` and
  ``dr_valid`` are low;
* counting as edge 1 the first edge at which ``core_rst_n`` is high,
  ``st_init_done`` is low up to edge 255 and high from edge 256 on, and
  ``bc_ready`` is low up to edge 256 (slice chapter, Reset and clear);
* each word that transfers on ``dr_`` equals the model's next word, no word
  comes that the model does not expect, and a presented word stays until
  it transfers;
* at the end, every expected word has come, the slice is idle and
  ``st_swapped`` has toggled once for each marker since the last reset.

The traffic is a 14-cycle reset; three times ``QUEUE_DEPTH`` records into
each bank in turn, whose three positions fall on three rows of that bank,
with ``dr_ready`` always high; 200 mixed records of a pool of 12 flows on six
indices (so that counts grow and tags collide) and fresh ones, with markers,
back-to-back markers and gaps, at 60%; two fills of one bank around a marker
and a core reset of 12 to 20 cycles while that drain runs and the queue is
loaded, at 30%; and after it the four fills again, 60 mixed records and a
marker, at 90%. The bench counts the cycles in which each queue holds
``QUEUE_DEPTH`` valid entries, read from the queue's ``valid`` bits, and the
check fails when a queue of a run never does. A build or run that fails or
times out, an error line, a failed assertion or a run without ``SLICE PASS``
fails the check.

``tests/checks/slice_ports_faults.sh`` (in ``make ci``, and in
``make check-demos``) runs the check on the RTL, where it must pass, and on
two one-line faults planted in copies by
``tests/checks/plant_slice_fault.sh``, where it must fail as stated:

* ``ready_in_reset``: ``bc_ready`` takes 1 in reset. It must fail at every
  depth with ``bc_ready`` high after a reset edge.
* ``count_width``: the bank queue's ``COUNT_WIDTH`` is ``$clog2(DEPTH + 0)``,
  one bit short when ``QUEUE_DEPTH`` is a power of two. Read from the RTL,
  a full queue's count then reads 0, so the queue stops writing and takes
  new entries over queued ones. It must fail at 8 and 16 on a drained word, and pass at
  6, where ``$clog2(6)`` and ``$clog2(7)`` are both 3 and the fault changes
  nothing, so that no output at the default depth can show it.

The slice's sign-off configuration plants both as ``[[fault]]`` entries and
runs the check at ``QUEUE_DEPTH`` 16 on them.

Reset in four states
--------------------

The check simulates the RTL top ``fidx`` in Icarus (``iverilog -g2012``),
with the files of ``design.json``, the SRAM models in ``tb/macros`` and the
same ``ICG`` model as above. Every register and memory starts at X. Icarus
does not take the RTL's concurrent assertions, which are left out.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
   * - 1
     - ``core_rst_n`` and ``stg_rst_n`` low from time 0 for 10 ns, the
       minimum length, then released
   * - 2
     - wait for ``rec_tready``, then 24 records, a read of ``STATUS``, a
       marker, 8 records and 300 cycles
   * - 3
     - ``core_rst_n`` alone low for 10 ns while the block drains, then 8
       records, a marker and 200 cycles
   * - 4
     - ``idx_tready`` low, ``stg_rst_n`` alone low for 10 ns, then
       ``idx_tready`` high and 300 cycles

From the release of the first reset to the end, these signals are sampled at
every falling edge of their clock and must never hold an X or Z:
``rec_tready``, ``idx_tvalid`` and ``idx_tlast`` at the top's ports, and
``bc_ready``, ``dr_valid``, ``dr_ready``, ``st_init_done``, ``st_swapped``,
``st_bank_busy`` and ``st_flow_busy`` at the ports of all six slices. The
check also fails when ``rec_tready`` does not rise within 2,000 cycles of a
core reset. ``--replace RTL=COPY`` simulates a copy in place of one RTL file.

Targets
-------

``scripts/targets.tcl`` reads one database in OpenROAD. The level is given
by ``TARGETS_LEVEL`` and the database by ``TARGETS_DB``, and each limit can
be set through the environment (``TARGETS_UTILIZATION``,
``TARGETS_UTILIZATION_TOLERANCE``, ``TARGETS_CHANNEL_MAX``,
``TARGETS_SLVT_MAX``, ``TARGETS_HOLD_MAX``, ``TARGETS_HOLD_PATTERNS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Measured as
     - Limit
   * - Utilization
     - slice
     - area of every instance except filler and decap cells, macros and
       tap cells included, over the core area
     - 52% ± 3 points
   * - Channel width
     - top
     - gap between the outline of each slice and its nearest neighbour to
       the east and to the north
     - at most 12 um
   * - SLVT share
     - both
     - cells of the ``_SL`` flavour over all standard cells, tap, filler and
       decap cells left out
     - at most 28%
   * - Hold buffers
     - both
     - area of the instances named ``hold`` and a number, at the top or
       inside a module (``hold[0-9]*``, ``*/hold[0-9]*``, as
       ``repair_timing -hold`` names them), over the area of the same
       standard cells
     - under 8%

The utilization is measured on the final database, after the clock tree and
hold repair, while the core is sized at the floorplan for 52% of the
synthesized cells and the macros. The tolerance of 3 points allows for two
things. Hold buffers at their limit of 8% of the slice's 3,680 um2 of placed
cells are 295 um2, which is 2.2 points of the 13,310 um2 core, and the core
depth is rounded up to 2.16 um, which can move the utilization by up to 1
point. Area that setup repair and the clock tree add beyond that has to be
allowed for in the core's size.

``repair_timing -hold`` names each buffer that it inserts ``hold`` and a
number, and the flow inserts no other cell under that name. Buffers that an
ECO adds under another name are counted by giving their patterns in
``TARGETS_HOLD_PATTERNS``.

Latency
-------

``scripts/latency.py`` reads ``build/signoff/fidx/report.json``, which the
top's sign-off run writes. The figure is ``bench_max_latency_cycles``, the
largest over the testbench's runs, or ``bench_latency_cycles`` when only that
one is given. The check fails when the figure is missing, is over 9 cycles,
or when the report's ``bench`` check did not pass.

Clock
-----

``scripts/clock.py`` runs the flow's ``flow/common/clock_report.tcl`` in one
OpenROAD session for each corner (SS, TT and FF), so that no corner takes
another's delays, and judges what it reports. The level is chosen by its
flow settings (``flow/fidx_slice/settings.tcl`` or ``flow/fidx/settings.tcl``),
and the report is written under ``build/checks`` rather than beside the
flow's own. The make targets give the final SPEF of each level
(``6_final.spef``), and a missing SPEF fails the check. Without ``--spef``
the wires are estimated from the placement, which the summary line states.

For each corner the report gives the number of pins and the minimum, mean and
maximum latency at the register clock pins and at the macro clock pins (SRAMs
in the slice, slices at the top), the skew as the spread of those latencies,
and the worst slew. A pin's latency is the mean of its early and late
arrival, and clock gates are left out. The check fails where a register
clock pin has a slew over 60 ps at the typical corner, the sign-off limit on
register clock pins, or an SRAM clock pin one over the SDC's transition limit
of 120 ps, which the SRAM models accept and sign-off's clock check does not
judge.

Flat timing
-----------

``check-flat-timing`` runs the top flow's ``flow/fidx/flat_timing.tcl``,
described with the top's flow, in ``sta``, one session for each corner and
mode of ``FLAT_SESSIONS`` (all six by default), up to ``CHECKS_THREADS`` at
a time. It reads ``CHECK_TOP_NETLIST``, ``CHECK_SLICE_NETLIST``,
``CHECK_TOP_SPEF`` and ``CHECK_SLICE_SPEF``, and writes each session's log
and report (``flat_CORNER_MODE.rpt``) to ``build/checks/flat_timing``. A
session takes about three minutes and 3 GB.

A session fails on a missing input, a SPEF whose ``*DESIGN`` is not its
level's, any warning from reading the netlists or the SPEF files, a loaded
net without parasitics, and a negative setup or hold slack. Its last line is
``flat timing: CORNER MODE PASS`` or ``FAIL`` with the worst slacks and the
number of failing endpoints, and the check's summary line joins the six. A
session that ends without that line counts as failed.

Drivers without a load are listed in the report and left out of the rule.
On the Rev A databases these are 927 outputs of the clock tree's dummy load
cells (``clkload*``, 133 in each slice and 129 in the top), which have no
net, and the 53 record inputs that the top does not read
(``rec_tdata[379:328]`` and ``rec_tlast``). These 980 are the unannotated
drivers that ``report_parasitic_annotation`` counts. Each report also lists
every failing endpoint with its startpoint.

Clock wires
-----------

``scripts/clock_wires.tcl`` opens two databases in OpenROAD, the Rev A start
(``CHECK_SLICE_START`` or ``CHECK_TOP_START``, the Rev A ``6_final.odb``) and
the Rev B final database. Its clock nets are every net reached from
``core_clk`` (and ``stg_clk`` at the top) through buffers, inverters and
clock gates up to the clock pins of registers and macros, and every net
typed as a clock. For each it compares the decoded wire item by item (paths
with layer and wire type, points, vias, pins and rule changes), the encoded
wire entry by entry, where the decoder gives no patch coordinates, the
special wires, the non-default rule and the special flag. One difference on
one net fails the check, and the first 12 nets that differ are named.

Rev B exposure
--------------

``make revb-exposure`` runs ``scripts/revb_exposure.py``, which gives a
planning figure for the Rev B ECO and is not a pass or fail check. For each
level it runs ``scripts/revb_exposure.tcl`` in OpenROAD, one session for
each corner (SS, TT, FF) and mode (func, shift), on the final database and
its SPEF under the Rev A constraints. The top reads the slice's Liberty view
of the session's corner from ``build/slice/views``. Each session lists

- every endpoint whose hold slack is under 5 ps, which fails once the hold
  uncertainty rises from 5 to 10 ps,
- every instance pin whose transition is over 90 ps, marked as a data or a
  clock network pin,
- the level's instance count, fill and tap cells left out.

The script takes each endpoint and pin at its worst over the six sessions,
counts the hold endpoints and the data pins over 90 ps, and sets their sum
against 3% of the instance count, the ECO's allowance of added and moved
instances. The summary is printed as ``EXPOSURE`` lines and the full lists
are written to ``build/checks/revb_exposure/exposure.rpt``. The script exits
with 1 and an ``EXPOSURE FAIL`` line when an input is missing, when
``read_spef`` warns or a loaded net has no parasitics, when a session
crashes or times out, and when a session
lacks one of its sections, prints a line that does not parse or lists another
number of entries than it counts.

On the final databases of runs ``slice_eco_timing`` and ``top_scaled_repair``
it gave the figures below. A slew repair acts on a net, by resizing its
driver or buffering it, so the nets count closer to the instances that the
ECO will touch than the pins do.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold endpoints under 5 ps
     - Data pins over 90 ps
     - Allowance, 3% of instances
   * - ``fidx_slice``
     - 1, worst +3.5 ps (an SRAM address pin at FF)
     - 782 on 156 nets, worst 118.8 ps at SS (774 at SS, 49 at TT, 76 at
       FF)
     - 882 of 29,417
   * - ``fidx``
     - 1, worst -10.3 ps (``u_broadcast/g_column[0].src[31]/SI`` at SS)
     - 1,533 on 849 nets, worst 229.1 ps at SS (1,533 at SS, 338 at TT,
       260 at FF)
     - 828 of 27,618

Both modes give the same pins, and the top's hold endpoint shows in func
mode only. One SRAM clock pin of the slice reaches 97.6 ps at SS. It is not
counted, since the 90 ps limit is on data nets and the clock check holds
SRAM clock pins to 120 ps.

Sign-off run
------------

``make own-checks`` runs every check above, whether or not an earlier one
failed, writes their summary lines to ``build/checks/summary.txt`` and fails
unless every line says PASS.
``make signoff`` builds both levels of Rev A to GDS and the slice's views,
then runs, in this order, each step after a failure of the one before:

.. code-block:: text

   signoff run signoff/fidx_slice.toml --out build/signoff/fidx_slice
   signoff run signoff/fidx.toml --out build/signoff/fidx
   make own-checks
   make signoff-revb   (make eco, then:)
     signoff run signoff/fidx_slice_revb.toml --out build/signoff/fidx_slice_revb
     signoff run signoff/fidx_revb.toml --out build/signoff/fidx_revb
   make own-checks-revb

The verdict of each run is printed with the own checks' lines, and the
command's output is kept in ``build/checks/signoff_NAME.log``; the logs of
the last run are removed first, so that a build that fails leaves no old
verdict. The target passes only when all four runs end on ``SIGNOFF PASS``
and every own check passes at both revisions. ``SIGNOFF OPEN`` exits with 0 from the command,
because all that failed is listed as pending, but the design is not signed
off then, so it fails ``make signoff`` as well. The builds that ``make
signoff`` depends on are listed in ``SIGNOFF_BUILDS``; the Rev B stages are
those of ``make eco`` (Rev B chapter).

``make own-checks-revb`` runs the own checks again on the Rev B databases
(``build/slice_revb`` and ``build/top_revb``), into ``build/checks/revb``:
scan shift at both levels, ``scan_in`` noise on the final netlists, targets
and clock trees at both levels, flat timing with the Rev B SDC
(``eco/fidx_revb.sdc``, 10 ps of hold uncertainty) and the clock wires of
both levels against Rev A. The ECO adds no flop and
restitches no chain, so the scan checks read the Rev A chain lists. The
drain proof, the four-state reset, the reset skew, the slice at its ports and
the latency check read only the RTL or the bench, which the ECO does not
change, and are not repeated. Its
summary is ``build/checks/revb/summary.txt``.

Failing inputs
--------------

``make check-demos`` runs ``tests/checks/demonstrate.sh``, which gives each
check an input that it must fail and fails itself when one passes. A bad
input counts only when its own failure is printed and the clean input does
not print it, so the scan and reset checks are first run clean, and the
planted databases are compared with the database they were copied from.
``tests/checks/cut_scan_in.py`` ties one flop's ``SI`` low in a copy of a
netlist, ``tests/checks/tie_scan_enable.py`` ties one flop's ``SE`` high, and
``tests/checks/plant_targets.tcl`` writes a copy of a database with one
fault. The inputs are given as ``SLICE_NETLIST``, ``SLICE_CHAINS``,
``SLICE_DB``, ``SLICE_PLACED_DB``, ``SLICE_SPEF``, ``SLICE_VARS``,
``TOP_DB``, ``TOP_NETLIST`` and ``TOP_SPEF``, and default to the final files
and the slice's ``3_place.odb``. ``tests/checks/cut_spef_net.py`` writes a
copy of a SPEF without one of its loaded nets, or with ``--load`` without one
load of a net and the wires to it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Printed
   * - Scan shift
     - slice netlist with the ``SI`` of flop 473 of chain 1 tied low
     - ``CHECK scan_shift_slice FAIL 4 chains of 947 to 947 flops, 1024
       bits, chains 1 broken``
   * - Reset
     - ``fidx_slice_drain.sv`` without the reset of ``dr_valid``
     - ``CHECK reset_xcheck FAIL 1456 unknown of 14076 control samples``
   * - Reset skew
     - ``fidx_index_fifo.sv`` whose read side holds on its hold flop alone,
       without the reset term
     - ``CHECK reset_skew FAIL 18 violations (read_held skewed: 18 of 18
       resets)``; the RTL before the reset mend failed with ``held`` skewed,
       17 of 18
   * - Slice at its ports
     - ``fidx_slice.sv`` whose ``bc_ready`` takes 1 in reset
       (``ready_in_reset``)
     - ``CHECK slice_ports FAIL depth 6: 10 errors, first: 1251 ERROR depth
       6 slice 0: after a reset edge: bc_ready 1 ...``, and the same at 8
       and 16
   * - Slice at its ports
     - ``fidx_slice_bank_queue.sv`` with ``COUNT_WIDTH`` of
       ``$clog2(DEPTH + 0)`` (``count_width``)
     - ``CHECK slice_ports FAIL depth 8: 10 errors, first: 341523 ERROR
       depth 8 slice 3: drain word 3 of its block: kind 0 bank 0 addr 3 data
       0000000000000000, expected ... data 0000000000000240; depth 16: ...
       drain word 1 of its block ...``; depth 6 passes
   * - Targets
     - top database with ``u_slice_1`` moved 2 um north
     - ``CHECK targets_top FAIL slvt 0.3%, hold 0.00%, widest channel
       13.880 um``
   * - Targets
     - final slice database of run ``slice_gate_enables`` with 3,157 other
       buffers renamed ``u_plant/hold1`` to ``u_plant/hold3157``, as
       ``repair_timing -hold`` names those inside a module
     - ``CHECK targets_slice FAIL slvt 1.8%, hold 17.07%, utilization
       52.3%``; with the top-level pattern alone (``TARGETS_HOLD_PATTERNS``
       ``hold[0-9]*``) the same database passed at 6.20%
   * - Targets
     - slice database with every third logic cell swapped to its SLVT twin
     - ``CHECK targets_slice FAIL slvt 33.8%, hold 0.00%, utilization
       55.1%``
   * - Targets
     - ``TARGETS_UTILIZATION=40``
     - ``CHECK targets_slice FAIL slvt 0.8%, hold 0.00%, utilization
       55.1%``, outside 37% to 43%
   * - Targets
     - a database that does not exist
     - ``CHECK targets_top FAIL no database ...``
   * - Latency
     - a report with ``bench_latency_cycles`` of 10
     - ``CHECK latency FAIL 10 cycles (at most 9, bench_latency_cycles)``
   * - Latency
     - a report without the figure
     - ``CHECK latency FAIL no bench_latency_cycles in ...``
   * - Clock
     - the placed slice, whose clock net has no tree
     - ``CHECK clock_slice FAIL register skew tt 2105.3 ps, slew tt 5311.4
       ps (limit 60), estimated``
   * - Clock
     - a SPEF that does not exist
     - ``CHECK clock_slice FAIL tt: missing ...``
   * - Flat timing
     - slice SPEF without its net ``_0999_``, SS in shift mode
     - ``flat timing: ss shift FAIL: loaded nets without parasitics: 6``,
       one for each slice copy
   * - Flat timing
     - slice SPEF without the load ``_3317_/C`` of the net
       ``queue_write_mask[154]`` and the wire to it, SS in shift mode
     - ``nets whose parasitics miss a load: 6``
   * - Clock wires
     - copy of the Rev A slice with ``CTS_NDR_0`` given to
       ``clknet_macro_g_copy_1__u_table_u_macro_clk``
     - ``CHECK clock_wires_slice FAIL 1 of 407 clock nets differ ...``, with
       ``rule none to CTS_NDR_0``; the slice against itself passed with 407
       clock nets and 95,067 wire items
   * - Clock wires
     - copy of the Rev A slice with that net's wire destroyed
     - ``CHECK clock_wires_slice FAIL 1 of 407 clock nets differ ...``, with
       ``wire from item 0 of 30``
   * - Rev B exposure
     - the top's SPEF given for the slice
     - ``EXPOSURE FAIL slice tt func: build/top/6_final.spef is not the
       SPEF of fidx_slice``, from whichever session ends first
   * - Rev B exposure
     - slice SPEF without its net ``_0999_``
     - ``EXPOSURE FAIL slice ss shift: 1 loaded nets without parasitics``
   * - Scan inputs in func traffic
     - slice RTL with ``scan_in[0]`` into bit 16 of ``in_src``
     - ``CHECK scan_noise_rtl FAIL ... outputs differ in 128 of 29712
       samples``
   * - Scan inputs in func traffic
     - slice netlist with the ``SE`` of ``in_src[16]``, first flop of chain
       0, tied high
     - ``CHECK scan_noise_gates FAIL ... outputs differ in 1771 of 4313
       samples``

These were run on the placed databases of both levels (``3_place.odb``,
``QUEUE_DEPTH`` 6), except the hold-buffer row, which was run on the final
slice database once the check was found to miss the hold buffers inside
modules. The slice's utilization was already outside its band
there, so the planted hold and SLVT faults were judged by their own failure
lines, which the clean database does not print. The flat timing and Rev B
exposure inputs were run on the final databases of runs ``slice_eco_timing``
and ``top_scaled_repair``, and the two scan input rows on the routed netlists
of those runs, with the workload alone. The clock wire rows were run on the Rev A slice
database of the rebuild at commit ffb4d9b.

Faults in the sign-off runs
---------------------------

The bad inputs above stand as ``[[fault]]`` entries at the end of each Rev A
configuration, so that every whole run of ``signoff`` shows that each script
still fails on its bad input. ``signoff`` plants each entry in a copy of the
project and its build: the entry's ``build`` damages the copy, and its
``command`` must pass on a clean copy and fail on the damaged one with the
text of ``says``, which the clean run does not print. The commands use one
thread, and read the same files as the make targets.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Fault
     - Bad input
     - ``says``
   * - ``fidx_slice``
     - ``scan_shift_cut_chain``
     - final slice netlist with the ``SI`` of the middle flop of chain 1 tied
       low
     - ``chains 1 broken``
   * - ``fidx_slice``
     - ``clock_without_tree``
     - placed slice database (``3_place.odb``) in place of the final one
     - ``FAIL: register clock-pin slew``
   * - ``fidx``
     - ``reset_lost_on_dr_valid``
     - ``fidx_slice_drain.sv`` without the reset of ``dr_valid``
     - ``dr_valid = x``
   * - ``fidx``
     - ``flat_timing_net_without_parasitics``
     - slice SPEF without one loaded net, SS in shift mode
     - ``loaded nets without parasitics``
   * - ``fidx``
     - ``targets_channel_too_wide``
     - final top database with ``u_slice_1`` moved 2 um north
     - ``FAIL: channel from``
   * - ``fidx``
     - ``latency_over_nine_cycles``
     - ``tests/checks/latency_report.json`` with a latency of 10 cycles
     - ``FAIL 10 cycles``

The latency check reads the top run's own report, which does not exist in
the copy while that run goes on, so its fault runs on the committed report
``tests/checks/latency_report.json`` (9 cycles, bench passed). The targets
check's entry is the top's channel; its slice faults (hold buffers, SLVT,
utilization) are shown by ``make check-demos`` only.

Results
-------

``make own-checks`` and ``make own-checks-revb`` at commit 71c884b, on the
final databases of the signed-off runs: Rev A the slice of run
``slice_gate_enables`` and the top of run ``top_crossing_drivers``, Rev B
the slice of run ``revb_slice_clock_layers`` and the top of run
``revb_top_local_wires``. Every check passed at both revisions.

.. list-table::
   :header-rows: 1

   * - Check
     - Rev A
     - Rev B
   * - ``drain_proof``
     - PASS, k-induction at depth 8
     - not repeated (RTL)
   * - ``scan_shift_slice``
     - PASS 4 chains of 947 flops, 1024 bits
     - PASS 4 chains of 947 flops, 1024 bits
   * - ``scan_shift_top``
     - PASS 8 chains of 3497 to 3621 flops, 2912 bits
     - PASS 8 chains of 3497 to 3621 flops, 2912 bits
   * - ``scan_noise_gates``
     - PASS 3 tests, outputs identical in 133,995 core cycles
     - PASS 3 tests, outputs identical in 133,995 core cycles
   * - ``reset_xcheck``
     - PASS 0 unknown of 14076 control samples
     - not repeated (RTL)
   * - ``targets_slice``
     - PASS slvt 1.8%, hold 7.07%, utilization 52.3%
     - PASS slvt 2.7%, hold 7.06%, utilization 52.9%
   * - ``targets_top``
     - PASS slvt 5.8%, hold 5.22%, widest channel 11.880 um, aspect 1.90
     - PASS slvt 6.0%, hold 5.33%, widest channel 11.880 um, aspect 1.90
   * - ``clock_slice``
     - PASS register skew 44.2, 37.8, 34.4 ps at SS, TT, FF; slew 30.2 ps
       at TT
     - PASS register skew 44.8, 37.9, 34.3 ps; slew 30.1 ps at TT
   * - ``clock_top``
     - PASS register skew 382.7, 298.1, 251.5 ps (spread of the top's
       register arrivals, both clocks together); slew 49.1 ps at TT
     - PASS register skew 373.5, 291.4, 246.6 ps; slew 49.0 ps at TT
   * - ``latency``
     - PASS 9 cycles
     - not repeated (bench)
   * - ``flat_timing``
     - PASS; func at SS setup +20.1 ps, hold +14.6 ps; at FF hold +3.2 ps
       (5 ps of uncertainty); shift passes at every corner
     - PASS with the Rev B SDC; func at SS setup +14.8 ps, hold +15.0 ps;
       at FF hold +4.0 ps (10 ps of uncertainty); shift passes at every
       corner

Until commit 71c884b the targets check counted only hold buffers named at
the top of the hierarchy and read 6.20% (slice) and 4.99% (top) on the same
Rev A databases; the buffers that ``repair_timing -hold`` puts inside a
module (498 in the slice, 177 in the top) were left out.
