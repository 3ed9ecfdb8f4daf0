Rev B slice with a second repair on the extracted wires
=======================================================

This run made the Rev B ECO of the slice (``make slice-revb-views``, six
threads in every OpenROAD session) on the copy of the Rev A slice of run
``slice_gate_enables`` (SIGNOFF PASS), at commit dde38eb. The first
session (``eco/fidx_slice.tcl``) was unchanged since run
``revb_slice_output_margin``, so make kept its database and extraction; the
new second session, ``6_1_local`` (``eco/fidx_slice_local.tcl``), read
them, and the swaps, final and views sessions followed. It was signed off
with ``signoff run signoff/fidx_slice_revb.toml --record -j 6``.

Why a second repair
-------------------

The first session judges its new nets on placement estimates, and the
legalization of its 717 new cells moved some up to 37 um (``logs/6_1_eco.log``):
9 pins over 90 ps on the estimates became 21 once routed and extracted, and
12 after the swaps. Four of them were output ports whose drivers the repair
never changed: ``dr_data[57]`` read 94.5 ps at its pin, with its driver
``place6219`` (``BUFx3`` SLVT) at 86.2 ps and 14.7 ps of wire before the
port. A diagnostic session of ``repair_design`` on the extraction, with the
ports' own 75 ps limit, left that port as it was: the repair judges the
net on its placement estimate.

The second session
------------------

- Reads the first session's database and extraction; nets that it changes
  are estimated from placement.
- Output ports over 90 ps on the extraction, read from the timer's
  violator report: ``dr_data[57]`` 94.5 ps, ``dr_data[61]`` 92.4 ps,
  ``dr_data[52]`` 91.5 ps, ``dr_addr[7]`` 90.8 ps.
- 16 drivers over the limit, 8 swapped to SLVT; ``repair_design`` at a 10%
  margin found 112 slew violations, resized 5 cells and put 105 buffers on
  108 nets; 3 cells sized up in a full row took a cell of their old width;
  the second round found 42 and changed nothing.
- Each of the four ports got a ``BUFx4f`` SLVT beside its pin
  (``insert_buffer``, which crashes in ``makeNewInstName`` without
  ``-buffer_name``).
- Setup: 17 threshold voltage swaps. Hold: 1 endpoint, 2 buffers.
- 188 nets of new, resized or moved cells lost their wires; the detailed
  router ended with no marker (1,023, 69, 49, 0 over its iterations), and
  no DRT-1231 was met. The session took 13 minutes.
- The swaps session then made 4 swaps.

A first try of the session also cleared the wire of the SRAM clock net of
``g_copy[1].u_table`` and connected its sink again inside the incremental
routing, so that the net would take the clock layers. The router drew the
same wire (44 um of M3 and 10 um of M2), and a diagnostic session on
``6_1_eco`` showed why: the incremental global routing kept the net's Rev A
guide (M4 1, M3 3, M2 4, M1 1 boxes before and after). That step was taken
out again.

The flow's figures
------------------

``reports/local.exposure`` and ``reports/eco.exposure``:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
     - Pins over 90 ps
   * - first session, extracted
     - -11.0 ps
     - +3.2 ps
     - 21
   * - second session, after its repair (estimated)
     - +5.1 ps
     - +4.2 ps
     - 1
   * - second session, routed and extracted
     - -1.7 ps
     - +4.2 ps
     - 1
   * - after the swaps (final)
     - +5.5 ps
     - +4.2 ps
     - 1

Counts (``reports/6_final.eco``): 828 added, 0 moved, 220 resized, 0
removed, of 29,977 Rev A instances: 2.76% against the 3% allowance.

Sign-off
--------

``SIGNOFF OPEN``, 28 checks passed; open: electrical, under its pending
row. frozen (5 of 5), goals (``eco_added_moved_pct`` 2.76), slack,
clocks, routing, drc, lvs, equiv, rtl, gatesim, mutants, power
(96.69 mW), ir (0.57%) pass.

- slack: setup +5.5 ps at SS and hold +4.2 ps at FF with the 10 ps
  uncertainty, in func and shift.
- electrical: 1 pin over 90 ps in each mode, the SRAM clock pin
  ``g_copy[1].u_table/u_macro/clk``: 101.4 ps at SS, 98.3 ps at TT,
  96.7 ps at FF. Every data pin is within 90 ps.

Open
----

The SRAM clock pin sits on the frozen clock tree. Its buffer stands where
the Rev A clock tree stage put it, at the leaf that fed the pin, 44 um
below the pin, and its net runs under the clock layers. The fix is in the
Rev A clock tree stage (the buffer beside the pin), which needs a slice
rebuild from its clock tree stage, its sign-off, and a top on the new
views.
