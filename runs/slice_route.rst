Slice clock tree and routing: first routed slice
================================================

The slice at ``QUEUE_DEPTH`` 6, with ``dr_ready`` registered in the drain,
was taken twice from placement through the clock tree, routing, the final
database and its GDS, each time followed by the whole sign-off:

.. code-block:: text

   make slice-gds
   signoff run signoff/fidx_slice.toml --out build/signoff/fidx_slice

Every OpenROAD stage ran with six threads. No run was recorded with
``--record``, since neither passed.

.. image:: slice_route.png
   :width: 600

The picture shows M2 to M6 of the routed slice: the five channels carry the
SRAM pins south on M5, and the M6 straps cross the whole die.

First pass
----------

The first pass through ``6_final`` routed with no overflow and no DRC marker,
and sign-off failed on four checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Change
   * - ``slack``
     - setup -9.0 ps at SS, 8 endpoints
     - write masks of one bank, whose clock arrives 30 ps ahead of the
       register mean
     - repair on the extracted wires (``5_2_eco``)
   * - ``electrical``
     - 22 pins over 120 ps at SS, worst 141 ps
     - hold and repair buffers placed beside SRAM pins in a channel and moved
       back 35 um by legalization
     - repair in rounds at global route, and once more on the extracted
       wires
   * - ``electrical``
     - ``bc_valid``, ``dr_ready``, ``slice_id[0]`` meet logic unbuffered
     - no port buffers after the floorplan removed the synthesis buffers
     - ``buffer_ports -inputs`` before placement repair
   * - ``ir``
     - 1.09% static drop on VDD (limit 1%)
     - the top rail of the last row under the flow tables had one via to M5
       where the other rails had nine, since the core straps stopped at the
       macro halo
     - core grid 1 um from the south side of each SRAM
   * - ``record``
     - no row in ``runs/signoff.csv``
     - first run
     - ``--record``

The extracted wires also showed two faults of the flow's own. The per-pin
SRAM clock nets of the flow tables carried a ``/`` in their names and were
dropped by ``read_spef``, and the routed report read only one corner's
parasitics. Both are fixed. Register clock skew was 32 ps at SS, clock slew
29.5 ps at TT, the port skew 17 ps, and DRC, LVS, equivalence and the
gate-level simulations passed.

SRAM clock pins
---------------

Each SRAM clock pin loads 25 fF and lies 35 to 42 um from the nearest row.
These ways of clocking them were measured at the typical corner after the
tree, with estimated wires:

.. list-table::
   :header-rows: 1

   * - Clocking of the SRAMs
     - SRAM mean against registers
     - Worst SRAM clock slew
   * - pins taken off before the tree, one buffer for each SRAM off the
       register tree afterwards
     - +75 ps
     - 121 ps
   * - the builder's own macro tree, clusters of four within 84 um
     - +60 ps
     - 356 ps
   * - macro clusters of two within 4 um
     - -10 ps
     - 120 ps
   * - as above, with a buffer for each pin beside the leaf
     - -15 ps
     - 88 ps

The last is kept. Clusters of a single pin stopped the tree builder with a
segmentation fault.

Second pass
-----------

The second pass placed the slice again with the port buffers and the new
south halo of the SRAM grid, and routed it with the repair rounds at global
route. Timing by stage, setup at SS and hold at the worse corner, with the
SPEF of OpenRCX read into every corner after routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
   * - ``3_4_detail_place`` (ideal clock)
     - +46.3 ps
     - 0
     - +12.4 ps
     - 26,244
     - 55.3%
   * - ``4_cts``
     - -20.4 ps
     - -136.4 ps
     - -4.0 ps
     - 29,904
     - 58.1%
   * - ``5_1_global_route``, after three rounds
     - -1.7 ps
     - -3.3 ps
     - +12.0 ps
     - 30,142
     - 58.3%
   * - ``5_route``
     - +1.1 ps
     - 0
     - -12.7 ps
     - 30,142
     - 58.3%

Global routing had no overflow. M2 and M3 were 36% used, M4 21%, M5 15% and
M6 4%. Detailed routing ended with no marker and
206 mm of wire. The clock, measured on the extracted wires, one corner a
session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean latency
     - Register skew
     - Register clock slew
     - SRAM mean latency
     - SRAM clock slew
   * - SS
     - 261.2 ps
     - 30.2 ps
     - 38.9 ps
     - 237.0 ps
     - 102.2 ps
   * - TT
     - 190.6 ps
     - 25.6 ps
     - 32.0 ps
     - 180.0 ps
     - 99.4 ps
   * - FF
     - 151.8 ps
     - 23.5 ps
     - 29.5 ps
     - 148.6 ps
     - 97.9 ps

The repair on the extracted wires (``5_2_eco``) added 16 slew buffers and 226
hold buffers and met setup by 5.1 ps and hold by 12.0 ps before routing, but
its detailed routing of 1,262 nets stalled on ten markers, all on SRAM clock
wires that were then routed at twice the width and spacing, and the run was
stopped before it finished. The wide rule is taken out again. The final
database of this pass was therefore written from ``5_route`` by hand, and
sign-off read it:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - setup at SS
     - -9.0 ps
     - +1.1 ps
   * - hold at FF
     - +7.3 ps
     - -12.7 ps, 57 endpoints, at the write data of the copy 1 flow table
   * - slew over 120 ps
     - 22 pins at SS, 3 at FF
     - 21 pins at SS, worst 141.8 ps
   * - port buffers
     - 3 ports
     - none
   * - static drop on VDD
     - 1.09%
     - 0.55%
   * - DRC
     - passed
     - 4 markers of M4.W.3 on the double-width SRAM clock wires
   * - register skew, port skew, clock slew at TT
     - 32, 17, 29.5 ps
     - 30, 16, 32.0 ps
   * - LVS, routing, equivalence, gate-level simulation
     - passed
     - passed

The hold and slew misses of the second pass are what ``5_2_eco`` repairs, and
the DRC markers go with the wide rule.

Third pass
----------

The third pass was built by ``make slice-views`` from the committed scripts,
from the clock tree on, with the wide SRAM clock rule removed and the repair
on the extracted wires (``5_2_eco``) in the flow. Four builds of ``5_2_eco``
were made:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off
   * - ``slice_eco_first``
     - setup margin 5 ps, no slew margin
     - setup -4.4 ps on 6 endpoints of the bank 2 queue's write masks, 16
       pins over 120 ps at SS (worst 144.7 ps, a 30-load net behind a
       ``BUFx12f`` in the bank 2 queue); hold +9.6 ps, IR 0.55%, DRC and LVS
       pass
   * - (stopped)
     - a second round on the new extraction when the first leaves setup short
     - the second round's detailed routing stopped on a moved flop whose pin
       had no access point (DRT-1231)
   * - ``slice_eco_patch_loss``
     - one round, setup margin 10 ps, slews repaired to 15% under the limit,
       wires extracted before the database was written
     - setup -3.5 ps on 2 endpoints, no slew over the limit, hold +3.5 ps;
       but the extraction had dropped the router's patches, and the routing
       check counted 7,331 minimum-area errors on M2 alone, DRC 9,331 via
       enclosures, and LVS found 3 M2 pieces of the database missing from
       the GDS
   * - ``slice_eco_round``
     - as above, with the database written before the extraction
     - see below

.. code-block:: text

   eco: round 1 setup -3.5 hold 3.5 slews 0
   eco: 0 DRC markers

Sign-off of ``slice_eco_round`` (``signoff run signoff/fidx_slice.toml
--record``): 25 checks pass, setup stays open and LVS failed only on a
pending row that no longer applied and is since removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Third pass
   * - setup at SS
     - +1.1 ps
     - -3.5 ps on 2 of 8,906 endpoints, 6.8 ps in all, at the write masks
       of the bank 2 queue
   * - hold at FF
     - -12.7 ps
     - +3.5 ps
   * - slew over 120 ps
     - 21 pins at SS
     - none
   * - static drop on VDD
     - 0.55%
     - 0.55% (3.83 mV)
   * - DRC
     - 4 markers of M4.W.3
     - none (12,279 markers in rules that stock blocks break too)
   * - register skew, port skew, clock slew at TT
     - 30, 16, 32.0 ps
     - 30.4, 16.1, 30.8 ps
   * - power on the workload
     - 96.5 mW
     - 96.5 mW, 85.4 mW of it in the SRAMs
   * - utilization
     - 58.3%
     - 58.5%

The two remaining setup endpoints take their data from ``u_skid`` across the
slice to the bank 2 queue. A second repair round on the new extraction is the
next step, once the router's stop on a moved flop's pin (DRT-1231) is dealt
with, for instance by fixing the unchanged cells in place during its
legalization.
