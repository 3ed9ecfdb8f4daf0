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
   * - Setup at SS, final
     - +11.4 ps
     - +0.1 ps
   * - Hold at FF, final
     - +3.5 ps
     - -13.1 ps on 171 return ports
   * - Cells, final
     - 30,418
     - 30,938

The hold misses are all on the returns (``dr_data``, ``dr_*``, ``st_*``,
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

The budgets were set again from the FF need (-45 ps) and with the 500 ps
maximum that the strip's new return registers allow, in run
``slice_budgets``. The top of run ``top_closure`` is built on this run's
clock tree views, whose outline and pins are the same.
