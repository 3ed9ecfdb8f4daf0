Slice: rebuilt at the committed return budgets, stopped in its ECO routing
=========================================================================

This run rebuilt the slice from synthesis on a new machine, with the return
budgets taken from run ``top_closure`` (-70 ps minimum and 500 ps maximum on
the returns, 530 ps on ``bc_ready``, 16 fF and 32 fF loads) and the SRAM
clock pins' wires at twice the width and spacing. Every OpenROAD session ran
with six threads (``make slice-final``). It reached the routed database
``5_route``; its ECO stage (``5_2_eco``) did not finish in three attempts, so
there is no final database, no views and no sign-off run of it, and the top
was not rebuilt on it.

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
       restart; still running when the session ended, so its outcome is not
       known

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
