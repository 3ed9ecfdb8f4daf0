Top synthesis: cell count
=========================

The top was synthesized by ORFS at the slow corner with the six slices as
macros from their placed views, LVT flops, LVT and RVT logic and SLVT barred,
as for the slice. ``SYNTH_HIERARCHICAL = 1`` keeps each unit's cells under its
instance name, which ``flow/fidx/synth_report.tcl`` counts before any repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_hash``
     - 3,248
   * - ``u_index_fifo``
     - 2,562
   * - ``u_broadcast``
     - 2,185
   * - ``u_config``
     - 1,286
   * - ``u_reply_fifo``
     - 992
   * - ``u_ingress``
     - 671
   * - ``u_arbiter``
     - 634
   * - ``u_egress``
     - 628
   * - ``u_latency``
     - 239
   * - reset synchronizers and top-level gates
     - 45
   * - all
     - 12,490

The top has 12,490 cells of its own (1,931 um2), against the estimate of
18,000 and the specification's ceiling of 36,000. Of these, 3,375 are flops:
3,345 become scan flops and 30 have an asynchronous reset. LVT takes 57.2% of
the cells (the flops and part of the logic) and RVT 42.8%. The worst slack with
ideal clocks and no wires, after ``repair_design -pre_placement``, is +62.5 ps,
on the arbiter's block counter (``u_arbiter/grant[1]`` to
``u_arbiter/block_number[14]``).

An earlier netlist of the arbiter, which counted trailers straight from the
slices' ``dr_kind``, had +18.7 ps here with the provisional slice views, whose
outputs came 137 ps after the clock. With the slice's budget of 308 ps inside
the slice that path could not have met, and the current RTL starts it at the
arbiter's own grant register.
