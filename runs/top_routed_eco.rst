Top: a repair with rerouting on the extracted wires
===================================================

The top's slews, setup and hold were repaired at global routing on wires
whose resistance and capacitance were raised 1.3 times (run
``top_scaled_repair``). A stage that repairs them on the extracted wires of
the routed top instead was tried on that run's routed database
(``5_route.odb``, slice views of run ``slice_eco_timing``), with four to six
threads. It extracted the wires, repaired slews 10% inside the limit, setup
10 ps beyond it and hold with a 10 ps margin, took the wires off every net of
a new, resized or moved cell, and routed those again incrementally, as the
slice's ECO stage does.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Outcome
   * - 1
     - the slices swapped for their routing view (no M6) while the new nets
       were routed globally, as in the global route stage
     - signal 11 in ``sta::equivCellsArcs`` under ``dbInst::swapMaster``:
       the routed database already holds the view's master from global
       routing, so its Liberty view was not read
   * - 2
     - the view's Liberty read in every case
     - 369 slew misses mended with 484 buffers and 36 resizes, 23 hold
       buffers; 978 cells new, resized or moved and 1,691 nets to route
       again; detailed routing then reported 371,274 markers at 20% of its
       first pass and was stopped
   * - 3
     - no routing view, the slices kept their own abstract throughout
     - the same repair; 372,185 markers at 20% and 521,048 at 30% of the
       first pass; stopped

The slice's own stage with the same steps met 2,331 markers in its first pass
and ended clean (run ``slice_eco_first``). At the top the router took up far
more than the 1,691 nets, and the cause was not found in the time given. The
stage was withdrawn. The top keeps the repair at global routing, now with
the raised figures for slews and setup only and the platform's own figures
for hold, and its routed stage still closes setup by threshold voltage swaps
that keep every wire.

Figures before the repair, on the extraction of ``top_scaled_repair``:
setup -64.2 ps and hold +6.7 ps at the repair corners, 369 pins over the
slew limit (worst 229.1 ps at ``wire27439/A``).
