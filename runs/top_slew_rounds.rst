Top: slew repair in three rounds at global routing, on the routed slice's views
===============================================================================

This run built the top from synthesis (``make top-gds``, eight threads in
every OpenROAD session) on views of the final slice of run
``slice_returns``'s fifth ECO attempt (commit e15784d), with the global
route stage that repairs slews 25% inside the limit (90 ps on the raised
figures) in three rounds (commit af4708b). It is a diagnostic run: the slice
was rebuilt while it ran (run ``slice_clock_wires``, SRAM clock wires at
the default width, ECO setup margin 20 ps), so its views are not those of
the slice of record, and a top of record must be built again on the new
views. The session ended during its detailed routing; nothing after
``5_1_global_route`` is reported here.

Figures are the flow's own, from each stage's ``reports/STAGE.metrics``,
against run ``top_closure``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold (worst corner)
     - Slew violations
     - Cells
     - ``top_closure``
   * - ``3_4_detail_place``
     - +4.9 ps
     - +14.2 ps
     -
     - 29,517
     - +8.7 ps, +14.2 ps, 29,378 cells
   * - ``4_cts``
     - +11.0 ps
     - +8.7 ps (FF)
     -
     - 35,260
     - +13.2 ps, +8.3 ps, 35,298 cells
   * - ``5_1_global_route``
     - +26.4 ps
     - +2.5 ps (FF)
     - 35 over 120 ps
     - 41,491
     - +19.5 ps, +9.6 ps, 37,995 cells

The three rounds of the global route stage (``logs/5_1_global_route.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - Slew violations found (raised figures, 25% margin)
     - Buffers inserted
     - Cells resized
     - Hold buffers
     - Left after the round's incremental routing
   * - 1
     - 2,489
     - 4,167 on 2,267 nets
     - 779
     - 341
     - 365
   * - 2
     - 621
     - 762 on 615 nets
     - 12
     - 227
     - 379
   * - 3
     - 495
     - 558 on 495 nets
     - 7
     - 14
     - 398

The rounds did not converge on the raised target: each round's new
buffers, legalised and routed again, leave about as many nets over 90 ps
(raised) as the round before, and the stage took about 2 h 40 min. At the
real limit, the stage's own report counts 35 pins over 120 ps, against the
286 of run ``top_closure``'s sign-off, which were read on the routed
extraction; the figure to compare is the routed one, which this run did not
reach. The repair added 5,494 buffers and hold buffers to the top (41,491
cells after global routing, against 37,995).

Clock at SS after ``4_cts`` (``reports/4_cts.clock_ss.rpt``): ``core_clk``
registers 474.4 to 598.9 ps after the port, mean 529.0 ps; the slices'
clock pins 482.4 to 501.0 ps with their own tree (206.3 ps mean in the
views), 28.0 to 46.6 ps ahead of the top's mean.
