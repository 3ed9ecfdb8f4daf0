Rev B slice with more margin on the output ports
================================================

This run made the Rev B ECO of the slice again (``make slice-revb-views``,
six threads in every OpenROAD session) on the same copy of the Rev A slice
of run ``slice_gate_enables`` (SIGNOFF PASS), with one change to the first
session (``eco/fidx_slice.tcl``, ``eco/fidx_slice_settings.tcl``): the
output ports (the returns and ``bc_ready``) are repaired with their own
limits while the repair runs, a transition limit of 75 ps and a minimum
output delay 10 ps below the SDC's (-80 ps against -70 ps), and the SDC's
limits are put back before anything is written. It was signed off with
``signoff run signoff/fidx_slice_revb.toml --record -j 6``.

The first attempt stopped on the session's own check: the lowered delay
moved the hold slack of ``dr_data[53]`` by 14.1 ps, not 10, because a new
call of the SDC's ``at_mean_arrival`` on the extracted wires chose another
reference register. The session now reuses the register that the SDC chose
when it was read.

The ECO (``logs/6_1_eco.log``, ``logs/6_2_swaps.log``)
------------------------------------------------------

- 182 drivers of nets over the limit, 85 swapped to SLVT; ``repair_design``
  found 448 slew violations (420 in run ``revb_slice_gate_enables``),
  resized 91 cells and put 638 buffers on 388 nets; 34 cells sized up in a
  full row took a cell of their old width, and the second round put 4
  buffers on 44 nets. Setup: 21 threshold voltage swaps.
- Hold: ``dr_data[53]`` read -0.8 ps with the SDC's delay and -10.8 ps with
  the lowered one; 74 endpoints, 7 hold buffers; after the repair
  ``dr_data[53]`` read +20.2 ps with the SDC's delay.
- Every signal net routed again (30,426), no marker left.
- The second session: 16 drivers over the limit, 8 swapped to SLVT; 30
  swaps in all, every wire kept.
- Counts (``reports/6_final.eco``): 717 added, 0 moved, 218 resized, of
  29,977 Rev A instances: 2.39% against the 3% allowance (2.19% before).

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
     - -11.0 ps
     - +3.2 ps
     - 21
   * - after the swaps (final)
     - +5.0 ps
     - +3.2 ps
     - 12

Sign-off
--------

SIGNOFF FAIL, 27 checks passed; frozen (5 of 5), goals
(``eco_added_moved_pct`` 2.39), routing, drc, lvs, equiv, gatesim, power
(96.68 mW), ir and mutants pass.

- slack: setup +5.0 ps at SS and hold +3.2 ps at FF in func and shift. The
  output hold miss of run ``revb_slice_gate_enables`` (-4.6 ps on
  ``dr_data[53]``) is gone. The check fails only because the pending row
  for it has nothing left under it; the row is removed.
- electrical: 12 pins over 90 ps at SS, 1 at TT and FF:

  - ``g_copy[1].u_table/u_macro/clk`` 108.0 ps at SS (104.8 ps at TT,
    103.1 ps at FF), on the frozen clock tree;
  - ``_2005_/Y`` 106.5 ps, ``g_copy[1].g_bank[1].u_ram/place8661/Y``
    103.8 ps;
  - the outputs ``dr_data[57]`` 94.5 ps, ``dr_data[61]`` 92.4 ps,
    ``dr_data[52]`` 91.5 ps and ``dr_addr[7]`` 90.8 ps, unchanged by the
    75 ps limit: ``dr_data[57]`` is still driven by the Rev A cell
    ``place6219``, a ``BUFx3`` already SLVT;
  - five pins under 90.6 ps.

Causes read
-----------

- SRAM clock pin: a diagnostic session on the Rev A slice's ``6_final``
  read the two table SRAMs' clock nets. Each has its own buffer
  (``clkbuf_macro_*``, a ``BUFx24``) that the slice's clock tree stage
  places at the location of the leaf that fed the pin, 44 um below the
  pins (buffers at y = 59.1 and 59.4 um, pins at y = 103.3 um). The net of
  ``g_copy[0]`` runs on M5 and M6 and reads 63.6 ps; that of ``g_copy[1]``
  runs 44.0 um on M3 and 9.8 um on M2 and reads 108.1 ps. The fix is in
  the Rev A tree: the buffer beside the pin, and its net kept on M4 and
  above. It needs a slice rebuild from its clock tree stage and then a top
  on the new views, which did not fit in this session.
- Outputs: the repair did not change their drivers. Whether the sizes were
  taken back by the full-row rule (34 cells) or never chosen was not read.
