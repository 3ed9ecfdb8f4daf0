Slice: a second setup repair by threshold voltage swaps
========================================================

The slice's first repair on its extracted wires (``5_2_eco``, run
``slice_eco_round``) left setup at SS 3.5 ps short on 2 of 8,906 endpoints,
the write masks of the bank 2 queue, with hold met at +3.5 ps. A second
round of the same repair had stopped in detailed routing on a pin without
access point. The new stage ``5_3_eco`` (``flow/fidx_slice/eco_timing.tcl``)
reads ``5_2_eco.odb`` with its extraction. Every OpenROAD session ran with
six threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Outcome
   * - 1
     - incremental global routing from the stored guides, repair of setup
       and hold with every move, unchanged cells locked in detailed placement
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'u_skid/head_data\[26\]$_DFFE_PP_/QN' and net 'u_skid/_0048_'``
   * - 2
     - every net routed globally afresh first
     - the same RSZ-0074
   * - 3
     - nets estimated from placement instead of global routes
     - signal 11 in ``GlobalRouter::getPinGridPositions`` under buffer removal
   * - 4
     - sizing and threshold voltage swaps only, with fresh global routes
     - 5 cells changed (2 up-sized), 12 nets to route again; detailed
       routing stopped on ``[ERROR DRT-1231] Pin
       g_queue\[2\].u_queue/row\[3\]\[3\]$_DFFE_PP_/D does not have access
       point``, a flop beside a widened neighbour, in two runs; the rerun
       after that net lost its wires was stopped before it ended, in favour
       of swaps alone
   * - 5
     - threshold voltage swaps only, no global routing
     - signal 11 in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``
   * - 6
     - the same, with the router's incremental mode opened first
     - 4 swaps, setup +11.4 ps on the extraction; sign-off's routing check
       then found 9 nets open, every net of the 4 swapped cells, whose wires
       the router had dropped
   * - 7
     - the resizer only lists the swaps, and ``flow/common/apply_swaps.tcl``
       makes them on ``5_2_eco.odb`` in a session without resizer or router
     - 4 swaps, every wire kept; kept

The swaps of attempt 7, from ``reports/5_3_eco.swaps``:

.. code-block:: text

   g_queue\[2\].u_queue/_3549_    AND2x4_ASAP7_75t_L -> AND2x4_ASAP7_75t_SL
   g_queue\[2\].u_queue/place7409 BUFx3_ASAP7_75t_L  -> BUFx3_ASAP7_75t_SL
   g_queue\[2\].u_queue/place7420 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   u_skid/_1645_                  INVx4_ASAP7_75t_R  -> INVx4_ASAP7_75t_SL

A cell and its twins of the other threshold voltages have the same pin
shapes in the platform's LEFs (checked for ``AND2x4``), so the wires still
reach the pins and the extraction of ``5_2_eco`` still holds.

Sign-off
--------

A whole run of ``signoff run signoff/fidx_slice.toml --record`` on the final
database of attempt 7 ended ``SIGNOFF PASS fidx_slice: 27 passed``, the
slice's first. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_eco_round``
     - ``slice_eco_timing``
   * - setup at SS
     - -3.5 ps on 2 endpoints
     - +11.4 ps
   * - hold, worst (FF)
     - +3.5 ps
     - +3.5 ps
   * - routing, LVS, DRC
     - pass
     - pass
   * - power, IR drop
     - 96.48 mW, 0.55%
     - 96.48 mW, 0.55%
   * - clock skew, port skew, clock slew
     - 30.4, 16.1, 30.8 ps
     - 30.4, 16.1, 30.8 ps
   * - utilization
     - 58.5%
     - 58.5%

The run before it, on the database of attempt 6, failed only the routing
check with the 9 open nets, and was stopped once that was known.
