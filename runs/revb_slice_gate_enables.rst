Rev B slice on the signed-off Rev A slice
=========================================

This run made the Rev B ECO of the slice (``make slice-revb-views``, six
threads in every OpenROAD session) on a copy of the Rev A slice of run
``slice_gate_enables`` (SIGNOFF PASS), with the scripts of commit 6875f3c
(nets that the repair changes are estimated from placement), and signed it
off with ``signoff run signoff/fidx_slice_revb.toml --record -j 6``.

The ECO (``logs/6_1_eco.log``, ``logs/6_2_swaps.log``)
------------------------------------------------------

- 407 clock nets and 376 clock buffers frozen.
- Rev A read at Rev B limits: 749 pins over 90 ps, hold -0.8 ps at FF with
  the 10 ps uncertainty, setup +8.6 ps at SS (``reports/eco.exposure``).
- 182 drivers of nets over the limit, 85 swapped to SLVT; ``repair_design``
  at a 10% margin found 420 slew violations (91 cells resized, 638 buffers
  on 357 nets); 34 cells sized up in a full row took a cell of their old
  width, and the second round buffered 14 nets (4 buffers). Setup: 21
  threshold voltage swaps. Hold: 10 endpoints, 9 buffers.
- Every signal net routed again (30,426): 12,973 markers after the first
  iteration, then 1,875, 1,323, 35, 10, 7, 7 and 0.
- The second session, on the extraction: 18 drivers of nets over the
  limit, 9 swapped to SLVT; 25 swaps in all.
- Counts (``reports/6_final.eco``): 655 added, 0 moved, 213 resized, of
  29,977 Rev A instances: 2.19% against the 3% allowance.

The flow's own figures (``reports/eco.exposure``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
     - Pins over 90 ps
   * - Rev A
     - +8.6 ps
     - -0.8 ps
     - 749
   * - after the repair, estimated
     - +5.3 ps
     - +4.1 ps
     - 9
   * - routed and extracted
     - -6.4 ps
     - -0.8 ps
     - 23
   * - after the swaps (final)
     - +5.2 ps
     - -0.8 ps
     - 11

Sign-off
--------

SIGNOFF FAIL, 27 checks passed, two failed; frozen (5 of 5), goals
(``eco_added_moved_pct`` 2.19), routing, drc, lvs, equiv, gatesim, power
(96.68 mW) and ir pass.

- slack: setup +5.2 ps at SS; output hold -4.6 ps at FF in both modes on
  one of 86 output endpoints, ``u_drain/dr_data[53]`` to ``dr_data[53]``
  (the flow read -0.8 ps). The repair's estimate put it at +4.1 ps, and no
  hold buffer went on that path: the output net's estimate from placement
  was slower than its extraction.
- electrical: 11 pins over 90 ps at SS, 1 at TT and FF. The SRAM clock pin
  ``g_copy[1].u_table/u_macro/clk`` (108.0 ps at SS, 104.8 ps at TT,
  103.0 ps at FF) is on the frozen clock tree. The others are data pins up
  to 105.4 ps (``_2005_/Y``, ``g_copy[1].g_bank[1].u_ram/place8661/Y``
  104.2 ps), four output ports at 90.8 to 94.5 ps (``dr_data[57]``,
  ``dr_data[61]``, ``dr_data[52]``, ``dr_addr[7]``) and four pins under
  91 ps; their drivers are SLVT already, so the second session's swaps
  could not reach them.

Next
----

- The SRAM clock pins need a buffer nearer the macro in the Rev A tree
  (rows in the channels beside the SRAM pins); Rev B can't change the tree.
- The output hold and the data pins need the first session's margins on
  the nets that its estimate misjudges: the output ports' nets, read at a
  larger hold margin, and a second repair on the extracted wires for the
  remaining transitions, within the 0.81% of the allowance that is left.
