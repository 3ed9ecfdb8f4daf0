Slice clock tree and routing: first routed slice
================================================

The slice at ``QUEUE_DEPTH`` 6, whose drain no longer issues reads on
``dr_ready``, was taken from ``3_place.odb`` through the clock tree, routing
and the final database with these targets, each with six threads:

.. code-block:: text

   make slice-cts
   make slice-route
   make slice-gds
   make slice-views
   signoff run signoff/fidx_slice.toml --out build/signoff/fidx_slice

.. image:: slice_route.png
   :width: 600

Timing by stage
---------------

Setup is at the slow corner and hold at the worse of the slow and fast
corners. The placed slice is timed with ideal clocks, the tree with estimated
wires, global routing with its own wires, and the routed slice with the SPEF
of OpenRCX.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
   * - ``3_4_detail_place``
     - +46.3 ps
     - 0
     - -4.6 ps
     - 25,877
     - 55.1%
   * - ``4_cts``
     - -16.1 ps
     - -101.9 ps
     - +10.7 ps
     - 30,052
     - 58.2%
   * - ``5_1_global_route``
     - -2.0 ps
     - -5.8 ps
     - +12.0 ps
     - 30,233
     - 58.4%

Detailed routing on M1 to M6 with six threads went from 12,198 violations
after the first pass to 0, and the final database, netlist, SPEF and GDS were
written from it (``build/slice/6_final.*``).

Whole sign-off run
------------------

``signoff run signoff/fidx_slice.toml`` on that database gave SIGNOFF FAIL
with 24 checks passed, among them gate-level simulation, equivalence, the
RTL comparison, structure, crossings, placement, grid, routing, DRC, LVS,
clocks, SDC, constrained and exceptions. Four failed:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.009019 ns, st_swapped$_SDFFE_PN0P_/QN to
                      g_copy[0].g_bank[0].u_ram/u_macro/wmask_in[60]; 8 of 8906 endpoints miss
   FAIL  electrical   slew/func/SS: 22 pins over; worst _2385_/B 0.1412 ns (at most 0.12)
                      port_buffers: bc_valid, dr_ready, slice_id[0]
   FAIL  ir           drop/VDD: 1.0886 % (at most 1), 7.62 mV at g_copy[1].u_table/delaybuf_1_core_clk
   ERROR record       runs/signoff.csv has no row for fidx_slice

Its figures: power 96.5 mW at the typical corner on the workload run, setup
slack -9.0 ps, hold slack +7.3 ps, 17,984 timed endpoints, cell area
4,089 um2 in a core of 13,308 um2. Each failure stands in ``signoff/pending``.

An ECO stage on the routed database (``flow/fidx_slice/eco.tcl``) was started
for the slew and setup misses and had not finished when this record was
written, so no figure of it is given.
