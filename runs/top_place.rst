Top placement: test paths, channels and the routing over the slices
====================================================================

Eight runs took the top from its first floorplan to a placed database that
meets timing at the slow corner, with ideal clocks, both with placement
parasitics and with global routing parasitics. Each run went from the
floorplan to detailed placement, and the last four were also global routed
for estimates (``3_5_route_estimate``).

.. image:: top_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed
     - WNS global routed
     - Cells
   * - ``top_place_provisional``
     - first run, provisional slice views (140 x 93 um)
     - -502.6 ps
     - not run
     - 26,659
   * - ``top_place_margin0``
     - slice views from the placed slice (144 x 108 um), flow mode fixed
     - -4.9 ps
     - not run
     - 28,915
   * - ``top_place_margin20``
     - setup margin of 20 ps in repair
     - +9.1 ps
     - not run
     - 29,084
   * - ``top_place_open_channels``
     - no rows between the columns, ports buffered after the chains
     - +21.6 ps
     - -100.0 ps
     - 22,608
   * - ``top_route_m6_open``
     - no M6 blockage in the slice abstract, slice now 144 x 99 um
     - +17.9 ps
     - -133.4 ps
     - 21,740
   * - ``top_place_chain_ends``
     - every chain ends at the east end, ``scan_in[7]`` on ``stg_clk``
     - +112.9 ps
     - +21.7 ps
     - 21,769

Test paths in the flow mode
---------------------------

The first run failed on a path from ``scan_in[6]`` to a flop on the storage
clock, and its hold on ``scan_en`` paths:

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by core_clk)
   Endpoint: u_egress/word[1]$_SDFFE_PP0P_/SI (clocked by stg_clk)
                            -502.6   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_egress/open_block[15]$_SDFF_PN0_/SE
                           -1564.4   slack (VIOLATED)

A multicycle path of 12 cycles on the test ports, meant to stand for the shift
period, shifts the edges of one clock only, and between the core and storage
clocks it moved the hold check by 1.8 ns. The flow mode now bounds the paths
from ``scan_en``, ``test_mode`` and ``scan_in`` by ``set_max_delay 5000``
instead, which keeps them constrained and leaves their hold checks alone.

Channels and port buffers
-------------------------

With the placement parasitics, 27 pins still had a transition above 120 ps
after repair, most of them at repeaters that the resizer had put into the
channels between the columns. The first global route showed what that costs:
a repeater at (317, 91) um, in the channel beside ``u_slice_4``, pulled the
net from the column register to ``u_slice_5`` into the channel, and the route
grew to 83 fF. The taps stage now keeps rows out of those channels (a halo of
6 um east and west of each slice), and the cells fell from 29,084 to 22,608,
mostly taps.

The scan outputs had transitions of 400 ps, because the chains were stitched
after ``buffer_ports`` and were connected straight to the ports, past the
buffers. The ports are now buffered after the stitching.

Routing over the slices
-----------------------

Global routing of ``top_place_open_channels`` (no overflow) gave -100.0 ps and
1,903 pins over 120 ps. The nets to the north slices took no M7 over the south
slices at all: of 445 M7 guides, none lay over a slice, and a net from
(392, 16) to (392, 141) um had 290 um of guides on M2 to M5 round the slice. On
a small test with one net across one slice, the router used M7 straight over
the slice once the abstract's M6 blockage was removed, and went round it while
the blockage stood, even with the blockage cut into strips. Its grid showed M7
as full over the blockage, where no net ran:

.. code-block:: text

   with the M6 blockage      cap M6 8.0 use 8.0   cap M7 8.0 use 8.0
   without it                cap M6 8.0 use 4.0   cap M7 8.0 use 1.0

The slice is not routed yet, and its only M6 metal is its supply straps,
which are pins of the abstract, so the view stage now leaves the M6 blockage
out of an abstract written from an unrouted slice. With it, the transitions
over 120 ps fell to 382 and the worst path moved to the end of scan chain 0:
a flop about 330 um west of ``scan_out[0]``, with 59 fF of wire to the port
buffer.

Chain ends
----------

Every chain now ends on one of the eight core flops nearest the scan pins.
The first func mode check of that run also showed that the scan inputs keep
their setup checks while ``scan_en`` is 0: ``scan_in[7]`` reached the storage
flops at the head of chain 7 as a crossing (-539 ps), and the lockup latch
reached the first core flop after it as another (-15 ps). ``scan_in[7]`` is
now timed against ``stg_clk``, and the latch's step has the crossing bound in
the func and flow modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_m6_open``
     - ``top_place_chain_ends``
   * - WNS, placement parasitics
     - +17.9 ps
     - +112.9 ps
   * - WNS, global routing parasitics
     - -133.4 ps
     - +21.7 ps
   * - TNS, global routing parasitics
     - -156.3 ps
     - 0
   * - Pins over 120 ps, global routing parasitics
     - 382
     - 350
   * - Global routing overflow
     - not read
     - 0
   * - WNS in func mode, placement parasitics
     - -539.0 ps
     - no failing endpoint

What was run and what was not
-----------------------------

``signoff run --early`` passed lock, sdc, constrained, exceptions and the taps
on ``build/top/3_place.odb`` and on ``build/top/1_synth.v``, from a scratch
configuration that includes the locked limits. ``flow/common/check_flow.tcl``
passes in shift mode and finds, in the flow and func modes, 53 input ports
with no setup path: ``rec_tlast`` and ``rec_tdata[379:328]``, which the
interface leaves unread. The 350 transitions over 120 ps after global routing
are not repaired yet. Clock tree, hold, detailed routing, DRC and the top's
static drop were not run, and every figure that crosses a slice pin rests on
the views of a placed, unrouted slice.
