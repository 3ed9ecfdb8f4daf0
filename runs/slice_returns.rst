Slice: rebuilt at the committed return budgets, closed with a full ECO routing
=============================================================================

This run rebuilt the slice from synthesis on a new machine, with the return
budgets taken from run ``top_closure`` (-70 ps minimum and 500 ps maximum on
the returns, 530 ps on ``bc_ready``, 16 fF and 32 fF loads) and the SRAM
clock pins' wires at twice the width and spacing. Every OpenROAD session ran
with six threads (``make slice-final``). It reached the routed database
``5_route``; its ECO stage (``5_2_eco``) stalled in four attempts and passed
in the fifth, which routes every signal net again. The final database,
views and sign-off follow from that fifth attempt.

Figures are the flow's own, from each stage's ``reports/STAGE.metrics``
(``5_route`` on its own extraction):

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
     - +12.1 ps
     - 52.08%
     - 30,712
   * - ``5_route``, extracted
     - +0.4 ps
     - +0.7 ps
     - 52.08%
     - 30,712
   * - ``5_2_eco``, extracted (attempt 5)
     - -17.5 ps
     - +10.4 ps
     - 52.29%
     - 31,070
   * - ``5_3_eco``, swaps on that extraction
     - +2.4 ps
     - +10.4 ps
     - 52.29%
     - 31,070
   * - ``6_final``
     - +2.4 ps (TT +91.3 ps)
     - +10.4 ps (TT +16.0 ps, SS +23.1 ps)
     - 52.29%
     - 31,070

Detailed routing of ``5_route`` ended with no marker. On its extraction the
SRAM clock pins read at most 85.3 ps at SS on the banks and 99.4 and
100.2 ps on the two flow tables' pins, 42 um from the nearest row; the wide
wires alone do not bring those two under Rev B's 90 ps (a session of its own
on ``5_route.odb`` and ``5_route.spef`` at SS).

The ECO stage
-------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Outcome
   * - 1
     - the committed stage: repair, legalisation of every cell, 2,435 nets
       routed again
     - 506 markers after the third iteration, unchanged to the twelfth, and
       561 after the marker nets' second routing; stopped
   * - 2
     - cells that kept their master locked during legalisation
     - 777 nets routed again; 452 markers from the third iteration on; stopped
   * - 3
     - as 2, and nets without wires after the incremental global routing
       lose the tree's non-default rule
     - no net lost the rule (none of the clock nets had been routed again);
       452 markers again, and 524 after the marker nets' second routing;
       stopped
   * - 4
     - as 2, and the tree's non-default rule taken off all 69 clock nets
       that carry it, their wires kept (the committed stage)
     - 2,492 markers after the first iteration and 169 after the second,
       against 2,836 and 452 in attempt 2; then DRT-1231, and after the
       retry's restart 2,663 and 335, against 3,290 and 901 in attempt 2's
       restart; the detailed routing stalled at 169 from its fifth
       iteration, and the two rounds that routed the 167 nets at the markers
       again from scratch ended at 169 each; the stage failed
   * - 5
     - as 4, but every signal net (30,020) loses its wires and is routed
       again from its guides with the full routing's limit of 64
       iterations; the clock nets keep theirs (the committed stage)
     - 12,390 markers after the first iteration, then 1,748, 1,197, 67, 11,
       11 and 0 after the seventh; 44 minutes of detailed routing, no
       DRT-1231; the stage passed

Each attempt stopped once on DRT-1231 in the second iteration, on the same
pin, ``g_queue[3].u_queue/mask[0][61]$_DFF_P_/SE``; the stage's retry routed
that net again and started the detailed routing over, which cost about
15 minutes each time.

The 452 markers: 309 metal spacing, 74 shorts, 51 end-of-line keep-out and
18 others, 387 of them on M1 and M2, 217 between a supply net and a signal,
285 on clock nets (``clknet_0_*`` of the gated subtrees, such as
``u_flow/u_fifo/g_entry[5].entry_clk``). Of the first 40 markers at a supply
net, 39 lie inside a ``BUFx24`` root buffer, a ``BUFx12`` or a clock gate of
the routed database, and one in a decap. Those nets carry the tree's
non-default rule (default widths, twice the spacing on M1 to M6), their
wires were not routed again, and the full routing had left them clean. The
ECO stages now take the tree's rule off every net before routing and keep
the wires (attempt 4), which cut the markers after the second iteration
from 452 to 169; that run did not reach its end in the session.

Attempt 4's 169 markers (its report after the second round, read on the
database that the stage writes ahead of its marker check): 74 shorts, 51
end-of-line keep-out, 26 metal spacing, 11 end-of-line spacing, 7 cut
spacing and cut short; 103 on M2 and 50 on M3; 19 at a supply net. The first
ten lie beside cells of the ECO: hold buffers (``hold14910``,
``hold15023``), slew buffers (``wire14865``, ``wire14850``) and gates sized
up to ``AND3x4`` (``_2709_``, ``_2711_``, ``_2723_``), two of which share the
same crossing net, ``net10121``.

A diagnostic session read ``5_route.odb`` with nothing changed and ran the
detailed router on it for two iterations (four threads): 247 markers, all
metal spacing, on M1 (87) and M2 (160), between the rails and the tree's
nets that carry its non-default rule, at the clock gates' and clock buffers'
own pins. The first that was read lies inside a ``BUFx24`` leaf buffer that
the net drives, on M1 at its lower rail: an 18 nm gap, the default spacing
and half the rule's. The
router's first routing had reported none of them. The ECO's markers of
attempts 1 to 3 start with the same coordinates, so they were in the routed
database as the router reads it back, not made by the ECO; taking the rule
off (attempt 4) removed them.

Attempt 5 in figures
--------------------

The repair of attempt 5 is that of attempts 2 to 4: 119 slew violations at
15% inside the limit, 38 cells resized and 158 buffers on 93 nets, 20
threshold voltage swaps for setup and 200 hold buffers at the 12 ps hold
margin; 29,503 cells held in place. The new routing of every signal net
moved setup at SS from +0.4 ps to -17.5 ps (on 5_2_eco's extraction), and
``5_3_eco`` swapped 20 cells to a faster threshold voltage and brought it to
+2.4 ps with every wire kept. ``6_final`` has no slew, capacitance or fanout
violation in its own timing report.

Clock at SS on ``6_final`` with its extraction (``reports/6_final.clock_ss.rpt``):
registers 257.4 to 300.5 ps after the clock port, mean 270.0 ps, skew
43.0 ps, worst clock-pin slew 36.6 ps; SRAM clock pins 197.6 to 299.2 ps,
worst slew 101.3 ps.

Sign-off
--------

``signoff run signoff/fidx_slice.toml --record -j 4`` on the final database
of attempt 5 (commit e15784d): SIGNOFF FAIL, 26 checks passed, three failed.

- slack: setup at SS in func -1.9 ps on one of 8,906 endpoints, ``dr_ready``
  into the enable of ``u_drain/u_spare_gate/u_icg``, a clock gate's enable
  behind three SLVT cells (+2.4 ps on the flow's extraction). Hold passed in
  every mode and corner, the returns' output hold too, so the two pending
  rows of the slice's hold have nothing under them.
- routing: 117 errors on the SRAM clock pins' wide wires on M4 and M5 (54
  Rect_Only, 42 and 9 metal spacing, 8 corner spacing to VDD, 4 shorts into
  the flow tables' obstruction at their pins).
- drc: 2 markers of M4.W.3 (a vertical M4 width that is an even multiple of
  the minimum) at 131.1 and 131.3 um by 67.8 um, on the same wide wires.

The mutants check passed with one survivor in the control draw, number 90:
``u_drain.clearing`` stuck at 0 in ``idle = !active && !clearing``
(``rtl/slice/fidx_slice_drain.sv``). By reading the sequencer, ``clearing``
is set only at an issue, which needs ``active``, and ``active`` falls only at
the trailer's issue, which needs ``!clearing``; so ``clearing`` implies
``active`` and the mutant changes no output. This is reasoning only: no
assertion or proof of that invariant exists yet, and it is listed as a
weakness of the bench.

The rebuild that follows (run ``slice_clock_wires``) routes those wires at
the default width and repairs setup 20 ps beyond the limit before the ECO's
routing.
