Top second pass: scan chains in the RTL, trunk repeaters, calibrated repair
==========================================================================

The top was rebuilt from synthesis (run ``top_scaled_repair``) after the RTL
began to string the slices' scan chains, with four changes to its back end
that the whole sign-off run of ``top_route_view`` called for. Every OpenROAD
stage ran with six threads, on the slice's clock tree views as before.

.. image:: top_scaled_repair.png
   :width: 600

Scan chains
-----------

Sign-off's equivalence and RTL checks had found the 24 slice ``scan_in``
pins tied to the top's scan inputs in the RTL and driven by top flops in the
netlist. The RTL now runs chain k from ``scan_in[k]`` through slice chains 3k
to 3k+2 to ``scan_out[k]``, and ``3_2_scan`` follows each chain through the
slices and placement's buffers (a ``BUFx3`` behind ``scan_in[0]`` and a
``BUFx6f`` in front of ``scan_out[0]`` in this placement) before it stitches
the top's flops in behind the last slice chain. The first version looked only
at the nets' direct loads and stopped with ``scan: chain 0 does not reach
scan_out[0] through the slices``. The scan shift check passed on a netlist
written from the placed top:

.. code-block:: text

   chain 7: 3367 flops, 256 bits compared, 0 wrong
   CHECK scan_shift_top PASS 8 chains of 3243 to 3367 flops, 2911 bits

Clock tree
----------

The slice trunk's wire from the root to each outer column (156 um) had
reached 338 ps of slew at the column buffer once extracted. A ``BUFx12``
now stands every 52 um on the way, and the column and bend buffers stand at
the slice pins. The register tree's skew came from leaf clusters that the
builder left 110 um wide, behind the clock gate of the broadcast's column 2:
``g_column[2].dst[99]`` sat 103 ps after the mean at SS, behind three small
buffers that ``repair_clock_nets`` had put on its leaf wire. Three runs of
``4_cts`` on the same placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register skew SS / FF
     - Setup, hold
   * - ``top_cts_repeaters``
     - trunk repeaters, clusters of 20 sinks within 40 um
     - 135.3 / 79.2 ps
     - +10.7, +8.5 ps
   * - ``top_cts_balance_levels``
     - the same with ``-balance_levels``
     - identical
     - identical
   * - ``top_cts_cluster12``
     - clusters of 12 sinks within 25 um
     - 77.3 / 44.9 ps
     - +12.9, +8.1 ps

The last was kept. After ``4_cts`` of ``top_scaled_repair``, with estimated
wires, against ``top_route_view``:

.. list-table::
   :header-rows: 1

   * - ``4_cts``
     - SS
     - TT
     - FF
   * - ``core_clk`` registers, mean insertion
     - 555.0 ps (638.5)
     - 410.3 ps (471.6)
     - 327.1 ps (374.8)
   * - ``core_clk`` register skew
     - 77.3 ps (121.1)
     - 55.0 ps (88.7)
     - 44.9 ps (70.6)
   * - slices against the registers, mean
     - -42.5 ps (-89.7)
     - -11.3 ps (-31.9)
     - +5.5 ps (+0.6)
   * - skew between the six slices
     - 22.3 ps (26.8)
     - 11.6 ps (15.9)
     - 10.9 ps (11.8)

Repair at global routing
------------------------

On the routed top of ``top_route_view``, the extraction gave 25.5 fF of wire
on two-pin nets that the global routes estimated at 17.7 to 20.5 fF, and
238 to 243 ps of slew where they showed 127 to 155 ps. On the worst setup
paths the global routes were 20 to 52 ps optimistic. The repair at global
routing now reads every layer's resistance and capacitance 1.3 times the
platform's and runs two rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Slew repair
     - Setup, worst
     - Hold
   * - before repair, platform RC
     -
     - -8.7 ps
     - -16.8 ps
   * - round 1, RC x 1.3
     - 907 nets, 1,709 buffers
     - -242.4 ps to -134.1 ps, 1,136 cells resized
     - 441 endpoints, 3 buffers
   * - round 2
     - 326 nets, 457 buffers
     - -175.7 ps to -146.2 ps
     - 88 endpoints, 95 buffers

The stage ended with no overflow, setup -143.3 ps and hold +8.0 ps on the
scaled estimate, 29,217 cells and 4.6% SLVT. The worst paths run from the
north slices' ``dr_valid`` outputs (437.5 ps after the clock at SS in the
slice's clock tree view) through the arbiter into the block counter of
``u_config``.

Detailed routing and the swap repair
------------------------------------

Detailed routing went from 8,544 markers after the first iteration to none
after the seventh, in 50 minutes (about 1 h 7 min in ``top_route_view``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8544.
   [INFO DRT-0199]   Number of violations = 1601.
   [INFO DRT-0199]   Number of violations = 982.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 DRC markers

The new ``5_2_eco`` extracted the routed wires and read setup -64.2 ps and
hold +6.7 ps. The threshold voltage swaps changed 5 cells and left setup
where it was, since the repair at global routing had already swapped 803
cells (4.6% SLVT against 1.6% in ``top_route_view``):

.. code-block:: text

   0* | ... |  -64.213 | ... |     60 | u_arbiter/block_number\[14\]$_SDFFE_PN0P_/D
   final | ... |  -64.213 | ... |     59 | u_arbiter/block_number\[14\]$_SDFFE_PN0P_/D
   eco timing: 5 cells swapped to another threshold voltage
   apply swaps: 5 cells swapped, every wire kept

The calibrated repair therefore did not bring setup closer than the
uncalibrated one (-58.8 ps at the same point of ``top_route_view``). The
worst paths start at ``dr_valid`` of ``u_slice_1``, in the north row, which
comes 404.0 ps after the slice's clock pin in its final view (437.5 ps in
the clock tree view that the flow reads), and cross about 250 um of wire
into the arbiter and the register block in the strip:

.. code-block:: text

   Startpoint: u_slice_1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_arbiter/block_number[14]$_SDFFE_PN0P_
      0.0  317.6 ^ u_slice_1/core_clk (fidx_slice)
    404.0  721.6 ^ u_slice_1/dr_valid (fidx_slice)
           -33.8   slack (VIOLATED)

Sign-off
--------

A whole run of ``signoff run signoff/fidx.toml --record`` read the top's
final database with the slice's final views and GDS of ``slice_eco_timing``
(a passing slice). 23 checks pass. Of the rest, equivalence, the RTL
comparison and levels failed only on open rows that no longer had anything
under them, which are removed: the slices' scan pins now agree with the RTL
(the 44 hash registers rest on 20,000 random cycles, a note), and the slice
passes. Gate-level simulation passes all 24 runs with the slice's
assertions waiting for a reset.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_route_view``
     - ``top_scaled_repair``
   * - setup at SS, functional
     - -51.5 ps on 40 endpoints
     - -33.8 ps on 43 endpoints (``u_arbiter/block_number[14]``)
   * - setup at SS, from ``scan_in``
     - met
     - -286.5 ps on 5 endpoints (``scan_in[2]`` to ``u_slice_1/scan_in[2]``)
   * - hold, worst
     - +2.2 ps at FF
     - -10.3 ps at SS on one endpoint (``u_slice_0/scan_out[2]`` to
       ``g_column[0].src[31]/SI``)
   * - slew over 120 ps at SS, TT, FF
     - 583, 188, 123 pins; worst 338 ps
     - 267, 150, 114 pins; worst 229 ps
   * - port skew at SS, TT, FF (41.7 ps)
     - 56.5, 40.1, 31.2 ps
     - 70.4, 54.2, 45.3 ps
   * - clock pin slew at TT (60 ps)
     - 49.5 ps
     - 60.7 ps at 2 pins
   * - gate-level simulation, equivalence, RTL
     - fail, open, open
     - pass
   * - routing, DRC, LVS
     - pass
     - pass
   * - IR drop
     - 1.59%
     - 1.59%

The ``scan_in`` paths are test-only, but func mode times them with the
320 ps input budget of the functional ports, and each now crosses the die to
a slice (500 um for ``scan_in[2]``). The hold miss comes from the raised RC:
the repair at global routing read the short path from the slice's scan
output slower than it is. Port skew and the two clock pins belong to the
gated branch of the broadcast's column 2, whose registers spread over
190 um of the strip.

The project's own scripts on the final databases: scan shift passes at both
levels (slice 4 chains of 947 flops, top 8 chains of 3,243 to 3,367), the
four-state reset simulation passes, the top's targets pass (SLVT 4.9%, hold
buffers 7.27%, widest channel 11.88 um), the slice's targets fail on
utilization (58.5%), and the top's clock script fails on the 60.7 ps clock
pin slew. Flat timing (``make top-flat-timing``, now at SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func, SS
     - -254.2 ps, TNS -1834.6 ps (worst five from ``scan_in``)
     - -26.1 ps, at the slice scan output above
   * - func, TT
     - -39.7 ps (``scan_in[2]``)
     - -14.6 ps, the same endpoint
   * - func, FF
     - +84.9 ps
     - -9.0 ps, the same endpoint; -7.4 ps from ``rec_tdata[19]``
   * - shift, SS, TT, FF
     - pass
     - +22.5, +11.2, +1.1 ps

Not done in this pass: a func-mode bound on the ``scan_in`` paths like the
one that the flow's own mode has, a hold repair on the platform's RC, and a
fix for the gated branch of column 2. Each needs a rebuild of the top from
its clock tree or earlier. A run that tried the first two
(``top_hold_platform_rc``, outside the flow and not landed) was stopped in
the second repair round of ``5_1_global_route``. Its hold repair on the
platform's RC inserted 471 buffers in the first round, against 3 on the
raised RC, and the second round then started from -189.9 ps of setup on the
scaled estimate, against -175.7 ps here. Hold repair on the platform's RC
alone would thus cost setup and hold-buffer area, and the one hold miss is
better mended at that endpoint.
