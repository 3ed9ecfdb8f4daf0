Slice: outline at 52% and port budgets from the routed top
==========================================================

The slice's core was sized from its synthesized cells and ended at 58.5%
utilization (run ``slice_eco_timing``), and its ports were closed against
5 fF and 500 ps each way with a minimum of 0. This run sized the core for the
final cell area (27.7% above the cells at the floorplan, as measured) with
9.45 um macro channels, and set the port budgets from the routed top
(specification, port budgets). Every OpenROAD session ran with six threads.

.. code-block:: text

   floorplan: cells 3238.6 um2, macros 3651.6 um2, core 147.582 x 101.520 um, utilization 0.460

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_eco_timing``
     - ``slice_outline``
   * - Outline
     - 144.342 x 99.36 um
     - 151.902 x 105.84 um
   * - Utilization, final
     - 58.5%
     - 52.2%
   * - Setup at SS, sign-off
     - +11.4 ps
     - +3.4 ps
   * - Hold at FF, sign-off
     - +3.5 ps
     - -20.9 ps on 75 of 86 returns
   * - Cells, final
     - 30,418
     - 30,938

The flow's own report after the ECO read -13.1 ps at FF. The hold misses are
all on the returns (``dr_data``, ``dr_*``, ``st_*``,
``scan_out``) against their minimum output delay of -65 ps, which holds each
return 70 ps after the slice's mean register clock at every corner. That
figure came from the SS need of 56 ps. At FF the same returns had to stay
70 ps, twice their FF need of 36 ps, while the 620 ps maximum left them only
8 to 26 ps of setup slack at SS. The hold repair of the ECO stage found 171
endpoints and inserted nothing:

.. code-block:: text

   [INFO RSZ-0046] Found 171 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -13.100 | -684.455 | dr_data[17]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The slice's own sign-off of this database (``signoff run
signoff/fidx_slice.toml --record``) fails only on these holds: output hold
-20.9 ps at FF on 75 of 86 returns and -3.2 ps at TT on 30, and one internal
hold of -2.4 ps at FF, in both modes. A second slice with -45 ps and a
500 ps maximum (run ``slice_budgets``, in a worktree of its own) was stopped
in its ECO routing, after its DRT-1231 retry had worked once, because the top
of run ``top_closure`` needs 65 ps of hold at SS. The committed budgets are
-70 ps and 500 ps (530 ps for ``bc_ready``), and no slice has been built with
them yet. The top of run ``top_closure`` is built on this run's clock tree
views and signed off with its final views and GDS.

Listed risk: SRAM paths
-----------------------

The SRAMs have a typical view only, derated by 10%, while the cells are about
1.35 times slower at SS than at TT, so slacks on SRAM paths are estimates.
``scripts/sram_risk.tcl`` on this run's final slice at SS:

.. code-block:: text

   SDC derate       SRAM-launched slack   107.5 ps
   SDC derate       SRAM-captured slack    18.1 ps
   scaled by 1.35   SRAM-launched slack    23.5 ps
   scaled by 1.35   SRAM-captured slack    18.1 ps

With the SRAM arcs slowed by the cells' ratio the worst SRAM-launched path
keeps 23.5 ps. The captured slack does not move, because the derate scales
the SRAM's delays and not its setup check, so that figure rests on the
typical setup time as given. This is not a sign-off criterion.
