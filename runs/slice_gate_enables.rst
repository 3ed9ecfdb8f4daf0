Slice: clock gate enables beside their gates, slew swaps on extracted wires
==========================================================================

This run rebuilt the slice from its ECO (``make slice-views``, six threads in
every OpenROAD session) after run ``slice_clock_wires`` had failed sign-off
by -0.8 ps of setup at the enable of ``u_drain/u_spare_gate/u_icg``. Routing
up to ``5_route`` is that run's (its inputs did not change). Two changes:

- Commit 81b17df, ``flow/fidx_slice/eco.tcl``: after the SPEF is read, nets
  that the repair creates or changes are estimated from placement
  (``est::set_parasitics_src placement``); before, such a net had no
  parasitics source and carried only its pins' load. A clock gate whose
  enable is within 30 ps of setup, and whose enable has the gate as its only
  load, gets the enable's driver moved beside the gate before the repair.
- ``flow/fidx_slice/eco_timing.tcl`` (``5_3_eco``): the driver of each net
  over the slew limit on the extracted wires is swapped to its SLVT twin,
  every wire kept, and the swaps are undone if hold reads negative and worse.
  This came after the first sign-off below.

Clock gate enables
------------------

A diagnostic session on ``5_route.odb`` with its SPEF moved the
``AOI21x1`` that drives ``u_drain/u_spare_gate``'s enable (29 um from the
gate) and one more driver; the enables read +37.0 and +45.5 ps after
``repair_design``, against +5.4 and +18.7 ps. The stage itself moved five
drivers (``logs/5_2_eco.log``):

.. list-table::
   :header-rows: 1

   * - Driver
     - Moved
     - Clock gate
     - Enable slack before (SS, extracted)
   * - ``g_queue[0].u_queue/_5886_`` (``AND2x2``)
     - 35.6 um
     - ``g_queue[0].u_queue/u_gate``
     - +20.1 ps
   * - ``g_queue[1].u_queue/_5719_`` (``NOR2x1``)
     - 23.8 um
     - ``g_queue[1].u_queue/u_gate``
     - +19.1 ps
   * - ``g_queue[2].u_queue/_6054_`` (``NOR2x1``)
     - 19.5 um
     - ``g_queue[2].u_queue/u_gate``
     - +21.8 ps
   * - ``u_drain/_2369_`` (``AND2x2``)
     - 35.0 um
     - ``u_drain/u_out_gate``
     - +20.4 ps
   * - ``u_drain/_2367_`` (``AOI21x1``)
     - 28.6 um
     - ``u_drain/u_spare_gate``
     - +6.1 ps

The repair then found 123 slew violations (30 cells resized, 163 buffers on
94 nets), 614 setup endpoints inside the 20 ps margin (51 cells resized, 48
of them threshold voltage swaps, 3 buffers; ``u_in_gate/u_icg/ENA`` stayed
at +10.1 ps, its enable driven by an input buffer with two loads) and 78
hold endpoints (42 buffers). All 30,149 signal nets were routed again:
12,631 markers after the first iteration, then 1,857, 1,309, 80, 16, 16 and
0.

Figures are the flow's own, from ``reports/STAGE.metrics`` on each stage's
extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Utilization
     - Cells
   * - ``5_route`` (run ``slice_clock_wires``)
     - -6.7 ps
     - +4.4 ps
     - 52.14%
     - 30,841
   * - ``5_2_eco``
     - -3.9 ps
     - +4.2 ps
     - 52.33%
     - 31,118
   * - ``5_3_eco``
     - +8.6 ps
     - +4.2 ps
     - 52.33%
     - 31,118
   * - ``6_final``
     - +8.6 ps (TT +91.0 ps)
     - +4.2 ps (TT +18.8 ps, SS +26.5 ps)
     - 52.33%
     - 31,118

The worst setup path of ``6_final`` is still ``dr_ready`` into
``u_drain/u_spare_gate``'s enable, now with 0.6 fF on the ``AOI21x1``'s
output, 37.5 ps of slew at the enable and a 66.2 ps setup time, against
4.5 fF, 68.5 ps and 74 ps in run ``slice_clock_wires``.

Clock at SS on ``6_final`` (``reports/6_final.clock_ss.rpt``): registers
256.5 to 300.7 ps after the clock port, mean 269.6 ps, skew 44.2 ps, worst
clock-pin slew 37.4 ps; SRAM clock pins 195.1 to 291.6 ps, worst slew
108.1 ps (TT 104.8 ps, FF 103.1 ps), under the SDC's 120 ps and over Rev B's
90 ps.

Sign-off
--------

First, on the ECO without the slew swaps
(``signoff run signoff/fidx_slice.toml --record -j 6``): SIGNOFF FAIL, 27
checks passed.

- slack: setup +4.1 ps at SS, hold +0.6 ps at FF (output ``dr_data[53]``,
  the returns' output hold). The only failure in slack was the pending row
  of the slice's setup, with nothing left under it.
- electrical: 6 pins over 120 ps at SS in both modes, worst 125.0 ps at
  ``u_drain/_2367_/B``: the net of ``u_drain/return_valid``'s ``QN`` (an LVT
  ``SDFHx1``), whose load, the moved ``AOI21x1``, now lies about 20 um
  away. The repair had estimated it under its 15% margin from placement.

Then ``5_3_eco`` swapped ``u_drain/return_valid`` to ``SDFHx1`` in SLVT for
that slew (the flow's report then read no pin over the limit) and six cells
for setup, and ``6_final``, the GDS and the views were written again. The
second sign-off, same command: **SIGNOFF PASS**, 29 checks passed, 5 not
applicable (frozen, antenna, rebuilt, levels, record).

- slack: setup +4.5 ps at SS, hold +0.6 ps at FF, 17,984 timed endpoints.
- electrical 13 of 13; clocks 10 of 10; routing, drc, lvs, equiv, gatesim
  (24 of 24), mutants (survivor 90 of the control draw, proved equivalent
  by ``make check-drain-proof``) and faults (3 of 3) pass.
- power 96.58 mW, wire length 208,010 um, cell area 4,154.8 um2.

The project's own checks on this database: ``make check-targets-slice``
(utilization 52.3%, SLVT 1.8%, hold buffers 6.20%) and ``make
check-clock-slice`` (register skew 44.2, 37.8 and 34.4 ps at SS, TT and FF,
register clock-pin slew 30.2 ps at TT) pass. Scan shift, the four-state
reset, latency and flat timing were not run on it in this pass.

Risks
-----

- Hold at FF is +0.6 ps at the slice's returns (``dr_data[53]``), held to
  the budgets of the specification's port budgets. Rev B's 10 ps hold
  uncertainty makes it a Rev B repair.
- The top under way when this slice was signed off (run ``top_one_round``)
  was built on the views of run ``slice_clock_wires``; its sign-off reads
  this slice's Liberty views and GDS.

Correction: the targets check of this run counted only hold buffers named at
the top of the hierarchy. From commit 71c884b it also counts those inside
modules; on the database of run ``slice_gate_enables`` it reads 7.07%.
