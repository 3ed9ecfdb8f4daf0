Top back end: clock trees, routing over the slices and the stream
==================================================================

The top was taken from its placed database to a routed and streamed layout
on views of the slice's clock tree database
(``build/slice/4_cts.odb``): an abstract that blocks M1 to M6 over the whole
outline and Liberty views with estimated wires. Every OpenROAD stage ran with
six threads.

.. image:: top_route.png
   :width: 600

Clock trees
-----------

Five earlier runs of ``4_cts`` settled the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result at SS
   * - ``top_cts_stock``
     - tree builder alone, slice pins on the tree
     - register insertion 609 ps, skew 120 ps, slice pin slew up to 409 ps,
       hold repair stopped at 4,548 buffers (RSZ-0060)
   * - ``top_cts_trunk_ss``
     - slice pins off the builder, hand trunk, balanced at SS
     - slices +25 ps from the registers at SS and +55 ps at FF, 4,151 hold
       buffers
   * - ``top_cts_trunk_ff``
     - the same, balanced at FF
     - slice skew 50 ps at SS, since delay buffers level the paths at one
       corner only
   * - ``top_cts_wire``
     - wire matched: south leaves 56 um aside, middle column 78 um west
     - slice skew 27 ps at SS, but 84 ps of slew at the south slice pins
   * - ``top_cts_bend``
     - a bend buffer takes the offset, the leaf stands at the pin
     - kept

The slice pins are clocked by the hand trunk (root, one buffer for each
column, a bend and a leaf buffer in front of each slice), balanced against
the registers at FF, and the register tree is delayed as a whole by a chain
of ``BUFx4``. Delay buffers scale with the corner and wire hardly does, so
the offset between the slices and the registers moves by about 90 ps from FF
to SS whatever the corner of the balance. After ``4_cts`` of run
``top_route_view``, with estimated wires:

.. list-table::
   :header-rows: 1

   * - ``top_route_view``, ``4_cts``
     - SS
     - TT
     - FF
   * - ``core_clk`` registers, mean insertion
     - 638.5 ps
     - 471.6 ps
     - 374.8 ps
   * - ``core_clk`` register skew
     - 121.1 ps
     - 88.7 ps
     - 70.6 ps
   * - ``core_clk`` clock pin slew, worst
     - 64.2 ps
     - 62.6 ps
     - 64.7 ps
   * - ``stg_clk`` mean insertion and skew
     - 143.1 and 3.9 ps
     - 107.1 and 3.4 ps
     - 86.7 and 3.2 ps
   * - slices against the registers, mean
     - -89.7 ps
     - -31.9 ps
     - +0.6 ps
   * - skew between the six slices
     - 26.8 ps
     - 15.9 ps
     - 11.8 ps

Setup after the tree was +13.1 ps and hold +8.3 ps at the worse corner.

Global routing over the slices
------------------------------

The global router takes M7 as full wherever a slice has M6 metal. With the
earlier abstract, which kept the slice's own M6 wires and straps, that cut
M7 into rows at the straps. A probe of the router's grid over ``u_slice_0``
after one iteration, summed over one row of 244 GCells:

.. code-block:: text

   y 31.92 um, between straps    M7 cap 2173 use 1190   full  7
   y 32.49 um, over a strap      M7 cap 2173 use 2490   full 244
   y 37.62 um, over a strap      M7 cap 2173 use 2485   full 244

With the whole outline blocked up to M6, every row over the slice read full.
Three global routings of the same placed top, 30 iterations allowed:

.. list-table::
   :header-rows: 1

   * - Run
     - Slice as the router sees it
     - Overflow
     - Wire
     - WNS before repair
   * - ``top_groute_exact`` (earlier)
     - own M6 wires and straps, one iteration
     - 49,516, 48,629 on M7
     - 535,516 um
     - not repaired
   * - ``top_groute_detour``
     - M1 to M6 blocked over the outline
     - 0 after 18 iterations
     - 675,084 um
     - -324.8 ps
   * - ``top_groute_view``
     - routing view without M6, M6 blocked by the top
     - 0 after 3 iterations
     - 519,184 um
     - -66.2 ps

The routing view keeps the north buses on M7 over the south slices. The
detour sent them round the slices through the side channels. In the flow's
own ``5_1_global_route`` the router reached no overflow with 518,457 um of
wire, and setup read -84.8 ps and hold -62.0 ps before repair. After repair
at both corners and the incremental routing of the repair buffers, setup was
-34.9 ps at SS and hold -29.9 ps at FF, with 73 slew violations, all on the
global routing parasitics.

Detailed routing
----------------

The earlier detailed routing, on the abstract with the slice's own M6 wires,
left 109 markers after 64 iterations (1 h 42 min), 104 of them shorts on M6
between top wires and the slice's wires. With M6 blocked over the slices the
router went from 8,621 markers after the first iteration to none after the
ninth, in 1 h 7 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8621.
   [INFO DRT-0199]   Number of violations = 1501.
   [INFO DRT-0199]   Number of violations = 1106.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 DRC markers

The stage's own timing report (``reports/5_route.timing.rpt``) is read with
the extraction annotated on one corner only and shows nearly no wire delay,
so its figures are not used. ``5_2_eco`` reads the same wires back into both
corners.

Repair of the routed top
------------------------

A repair stage on the routed wires (``5_2_eco``, run ``top_eco_swap``) read
setup -58.8 ps and hold -29.8 ps on the extracted wires, inserted 451 slew
buffers and 1,854 hold buffers and reached +9.1 ps setup before routing, with
6,175 nets to route again. Its incremental global routing swapped the slices
for their routing view, as ``5_1_global_route`` does, but on a routed
database. The detailed router then counted 876,419 markers at 70% of its
first iteration, and the stage was stopped after 18 minutes of it. The
likely cause, which was not verified, is that the master swap detached the
routed wires at the slice pins. The stage is not in the flow, and the final
database is written from ``5_route``.

Sign-off
--------

Two whole runs of ``signoff run signoff/fidx.toml --record`` were made on
the same top database. The first read the slice's GDS of the patch-losing
repair (``slice_eco_patch_loss``) and ran beside the slice's own sign-off, so
its DRC counted the slice's patch errors inside every slice and its power
and IR left the slices out (IR 0.89% with the top's own 18.4 mW). The
configuration then gained the reserved record and index bits, ``rec_tlast``,
the scan lockup latch and the FIFO pointer bits that synthesis merged with
their Gray codes, and the second run read the slice's final GDS and views
(``slice_eco_round``) after the slice's run had finished. In the second run
22 checks pass, gate-level simulation fails, and equivalence, the RTL
comparison, slack, clocks, electrical and levels stay open on the pending
list. The levels check stays open because the slice's own run is not a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Second run
   * - setup at SS
     - -51.5 ps on 40 of 8,917 endpoints, worst from the broadcast's column
       register ``g_column[2].src[26]`` to ``u_slice_5/bc_src[26]``
   * - hold
     - +2.2 ps at FF, +16.9 ps at SS
   * - slew over 120 ps
     - 583 pins at SS, 188 at TT, 123 at FF; worst 338 ps at the input of
       the slice trunk's column buffer, whose wire from the root has no
       repeater
   * - port skew at SS
     - 56.5 ps against 41.7 ps on 8 of 349 port registers
   * - power and IR
     - each slice counted with the 96.48 mW of its own run; IR 1.59%
       (11.1 mV) against the top's 2%, 597.3 mW in all
   * - gate-level simulation
     - the synthesized netlist passes; all 12 runs on the final netlist fail
       from the second random start at 0 ns on the slice's
       ``beat_without_room`` assertion
   * - equivalence and RTL comparison
     - the 24 slice ``scan_in`` pins differ, since the flow stitches them
       into the top's chains after synthesis; 44 hash registers undecided in
       the RTL comparison
   * - DRC, LVS, routing, grid, crossings, structure, constraints
     - pass; DRC with 91,621 markers in rules that stock blocks break too,
       on 240 of 1,200 windows

Flat timing of both final netlists (``make top-flat-timing``, ``sta`` with
each copy of the slice's SPEF) reads setup -72.8 ps and hold -26.8 ps at SS
on paths inside the top, and hold -6.6 ps at FF on 65 endpoints across the
slice edges, with 6.3 ps the worst inside a slice. Shift mode passes at both
corners. The top's own run reads +16.9 ps of hold at SS on the slice's
views, and the difference was not traced. The sessions report 975 drivers
without parasitics, so the flat figures are estimates.

The timing and slew misses of the top come from the routed database without
a repair on its extracted wires, and from the slice trunk, whose wire from
the root to each column buffer has no repeater. Both are the next steps.

The project's own scripts on the final databases: scan shift passes through
all 8 chains of the top (3,243 to 3,367 flops) and all 4 of the slice, the
four-state reset simulation passes, and the clock check reads a register
clock-pin slew of 49.5 ps at TT. Its skew figure for the top (640.4 ps at SS)
spans the registers of both clocks, ``core_clk`` and ``stg_clk``, and is not
a skew within either. The targets check fails on the hold buffers (8.68% of
the cell area against 8%) and passes SLVT (1.7%) and the channels (11.88 um
at most).
