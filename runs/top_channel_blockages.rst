Top with the vertical channels blocked on M3 and M5, and a longer clock repair wire
==================================================================================

This run rebuilt the top from its clock tree stage (``make top-gds
TOP_SLICE_TARGET= TOP_VIEWS_TARGET=``, eight threads) on the views and GDS
of the slice of run ``slice_gate_enables`` (SIGNOFF PASS), with the
placement of run ``top_rehang_gates``. Scripts of the stages of record:

- ``4_cts``: commit 4cefdfb, ``repair_clock_nets -max_wire_length 80``
  (``clock_repair_wire``) after the leaf splits, which keep 50 um.
- ``5_1_global_route``: commit 991c206, routing blockages on M3 and M5 over
  every vertical channel, beside each slice row, from the die's edges, in
  place of the region adjustment of commit 230c945.
- ``5_route`` and ``5_2_eco``: unchanged.
- ``5_3_hold``: commit d612c4b, hold alone, as in run ``top_rehang_gates``.

Two earlier starts of the same rebuild were stopped once their global
routing showed the cause of a miss (below), and a trial of a transition
repair in ``5_3_hold`` was stopped in its detailed routing.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Channel setting
     - Pins over 120 ps on the estimates
     - Over 90 ps on the raised figures
     - Setup before repair
   * - 95% of M3 taken (run ``top_rehang_gates``)
     - 22
     - 215
     - 
   * - 95% of M3 and M5 taken (first start)
     - 27, up to 159.2 ps
     - 184
     - -16.3 ps
   * - M3 and M5 blocked from the core's edges (second start)
     - 19, up to 160.5 ps
     - 125
     - 0.0 ps
   * - M3 and M5 blocked from the die's edges (this run)
     - 4, up to 146.3 ps
     - 90
     - 0.0 ps

A diagnostic session on the guides of each start's nets over the limit
found them 110 um up M3 in the channel at the die's west edge in the first
(wire28290/A, guide at x 4.56 to 5.13 um), and in the core margin, at x 0.57
to 1.14 um, outside the blockages that ended at the core's edge, in the
second (wire34913/A). In this run the four left are long runs on M2 in the
strip (place20706/A, 80 um from its driver).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
     - Notes
   * - ``4_cts``
     - +20.6 ps
     - +8.4 ps
     - 34,606
     - register clock slew 52.1 ps at TT, port registers' worst offset
       31.6 ps on estimated wires (diagnostic session on the same
       stage of the first start, whose tree this one repeats)
   * - ``5_1_global_route``
     - +39.9 ps
     - -1.8 ps
     - 38,548
     - no overflow; 2,381 slew violations found and 3,779 buffers; 4 pins
       over 120 ps on the estimates
   * - ``5_route``
     - 
     - 
     - 
     - no marker left (7,432, 1,243, 915, 22, 3, 3, 0 over the
       iterations), 54 minutes
   * - ``5_2_eco``
     - +25.7 ps
     - -4.8 ps
     - 
     - on the routed extraction; no swap needed; 59 pins over 120 ps on
       the extraction
   * - ``5_3_hold``
     - 
     - 
     - 
     - 84 endpoints, 87 hold buffers, 173 nets routed again; the router
       stopped on DRT-1231 at ``g_drain_skid[0].u_drain_skid/out_data[15]/SI``
       (an unchanged scan flop) after its second iteration (388, 317
       markers), started again with that net cleared (698, 627, 620, 314),
       and stayed at 310 markers from its fifth to its 64th iteration; the
       first reroute of the 166 nets at markers had started when the run
       was stopped (its process group ended by its id), so that the session
       could land: no final database, views or sign-off

On the routed extraction of ``5_2_eco`` (a diagnostic session at SS, flow
libraries, no OCV), the 341 port registers stood within 32.2 ps of their
mean (510.7 ps), none over 41.7 ps; run ``top_rehang_gates`` signed off
52.1 ps.

The crossings over the south slices
-----------------------------------

The 59 pins over 120 ps on the routed extraction are each the far end of a
two-pin net that runs about 110 um straight north on M7 over a south
slice, from the strip to the row channel: 6,498 um of M7 on the 59 nets,
and almost nothing on M3 and M5 (a diagnostic session on ``5_2_eco``). The
channel blockages did move them onto M7. Such a net carries about 31 fF of
wire; in a diagnostic session at SS its driver as ``BUFx6f`` LVT gave
145.9 ps at the far end, SLVT 139.3 ps, ``BUFx12f`` SLVT 122.8 ps,
``BUFx16f`` 119.1 ps and ``BUFx24`` 116.4 ps. One hop over a slice is
therefore at the Rev A limit with any driver, and over Rev B's 90 ps: the
wire's resistance and its coupling to the bus beside it set the edge.

A transition repair in ``5_3_hold`` ahead of hold was tried (commit
44b2422): 59 drivers swapped to SLVT, 88 buffers on 88 nets from
``repair_design``, 89 hold buffers, 351 nets routed again. The detailed
router read 1,171 and 346 markers, then more than 1,200 in its third
iteration, stopped on DRT-1231 at the same scan flop's pin, and started
again at 1,500. The run was stopped and the step taken out again (commit
d612c4b).

Next
----

- A non-default rule of double width and spacing on the nets that cross a
  slice, with drivers of ``BUFx16f`` and up, set in the global routing
  stage before detailed routing, so that no routed ECO has to change them.
- A hold stage that converges: here 87 hold buffers stalled the router at
  310 markers after DRT-1231 on a scan flop beside them, where 163 buffers
  in run ``top_rehang_gates`` routed clean. The nets of the cells that abut
  the new buffers are the next to route again with theirs.
