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
