Slice: SRAM clock wires at the default width, ECO setup margin 20 ps
===================================================================

This run rebuilt the slice from its clock tree (``make slice-final``, then
``make slice-gds slice-views``, six threads in every OpenROAD session) after
run ``slice_returns``'s sign-off had failed on the SRAM clock pins' wide
wires (117 routing errors, 2 DRC markers) and by -1.9 ps of setup at a clock
gate's enable. Two changes, commits 947c355 and ed0dcc9:

- ``flow/fidx_slice/cts.tcl`` no longer gives the SRAM clock pins' wires a
  non-default rule of twice the width and spacing.
- ``flow/fidx_slice/eco.tcl`` repairs setup 20 ps beyond the limit, not
  10 ps, before it routes every signal net again, and closes the
  incremental global routing with congestion allowed.

Synthesis, floorplan and placement are those of run ``slice_returns``
(their inputs did not change), and so is ``4_cts``.

Figures are the flow's own, from each stage's ``reports/STAGE.metrics``
(from ``5_route`` on, on the stage's own extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Utilization
     - Cells
   * - ``4_cts``
     - -8.8 ps
     - +5.1 ps
     - 51.98%
     - 30,562
   * - ``5_1_global_route``
     - -12.3 ps
     - +12.0 ps
     - 52.14%
     - 30,841
   * - ``5_route``
     - -6.7 ps
     - +4.4 ps
     - 52.14%
     - 30,841
   * - ``5_2_eco``
     - -11.0 ps
     - +9.9 ps
     - 52.32%
     - 31,130
   * - ``5_3_eco``
     - +3.2 ps
     - +9.9 ps
     - 52.32%
     - 31,130
   * - ``6_final``
     - +3.2 ps (TT +91.1 ps)
     - +9.9 ps (TT +18.7 ps, SS +25.6 ps)
     - 52.32%
     - 31,130

The ECO
-------

- Its first attempt stopped in the incremental global routing on GRT-0232
  (congestion too high), after the repair: 124 slew violations at 15% inside
  the limit, 30 cells resized and 175 buffers on 101 nets, 75 cells resized
  for setup (8 sized up, 67 threshold voltage swaps) and 114 hold buffers.
- The second, with congestion allowed, finished the global routing with
  GRT-0115 (routing finished with congestion); the incremental routing
  wrote no congestion report. 30,149 signal nets were routed again: 12,513
  markers after the first iteration, 1,717 after the second, 5 and then 0;
  no DRT-1231.
- The new routing moved setup at SS from the repair's +20 ps target to
  -11.0 ps, against -17.5 ps after the 10 ps repair of run
  ``slice_returns``. ``5_3_eco`` swapped 13 cells to a faster threshold
  voltage, every wire kept, and reached +3.2 ps.

The worst setup path of ``6_final`` is the one that failed sign-off in run
``slice_returns``: ``dr_ready`` through an input buffer, an ``OR2x6`` and an
``AOI21x1`` (all SLVT) into the enable of ``u_drain/u_spare_gate/u_icg``,
+3.2 ps, with 68.5 ps of slew at the enable and a 74 ps setup time of the
clock gate. Neither the 20 ps repair nor the swaps changed it. The
``AOI21x1`` is the largest AOI21 of the library and lies 29 um from the
gate (4.5 fF of wire). A diagnostic session on ``6_final.odb`` with wires
estimated from placement read -1.6 ps on this path, and -13.0 ps with a
``BUFx4`` in SLVT put midway on the wire: the gate's setup time fell from
74 to 63.6 ps, less than the buffer's 34 ps. The fix left open is
placement, the enable's logic beside its clock gate.

Clock at SS on ``6_final`` with its extraction
(``reports/6_final.clock_ss.rpt``): registers 256.2 to 301.0 ps after the
clock port, mean 269.7 ps, skew 44.7 ps, worst clock-pin slew 37.7 ps; SRAM
clock pins 195.6 to 291.5 ps, worst slew 108.0 ps, under the SDC's 120 ps
and over Rev B's 90 ps.

Sign-off
--------

``signoff run signoff/fidx_slice.toml --record -j 6`` on ``6_final``:
SIGNOFF FAIL, 28 checks passed, one failed.

- slack: setup at SS in func -0.8 ps on one of 8,906 endpoints, the same
  clock gate's enable from ``dr_ready``. Hold passes in every mode and
  corner (+8.3 ps worst), the returns' output hold too; the two pending
  rows of the slice's hold had nothing left under them and were removed.
- routing (6 of 6) and drc (3 of 3) pass: the wide wires' 117 routing
  errors and 2 M4.W.3 markers of run ``slice_returns`` are gone. The deck
  ran on 36 of the die's 176 windows, as the command draws them.
- Static IR drop 0.62% (4.3 mV), power 96.58 mW, wire length 207,879 um.
- mutants passes with survivor 90 of the control draw, as in run
  ``slice_returns``.

The project's own checks on this database: ``make check-targets-slice``
(utilization 52.3%, SLVT 1.9%, hold buffers 6.20%), ``make
check-clock-slice`` (register skew 44.7, 38.1 and 34.6 ps at SS, TT and FF,
register clock-pin slew 30.5 ps at TT) and ``make check-scan-slice`` (4
chains of 947 flops) pass. The four-state reset, latency and flat timing
checks were not run on it.

Correction: the targets check of this run counted only hold buffers named at
the top of the hierarchy. From commit 71c884b it also counts those inside
modules; on the database of run ``slice_gate_enables`` it reads 7.07%.
