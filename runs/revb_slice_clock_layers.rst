Rev B slice with the SRAM clock net on the clock layers
=======================================================

This run made the Rev B ECO of the slice (``make slice-revb-views``, six
threads in every OpenROAD session) at commit 65ed5d1, on the copy of the
Rev A slice of run ``slice_gate_enables`` (SIGNOFF PASS). Make kept the
first session's database of run ``revb_slice_output_margin``, whose inputs
had not changed, and ran the second session ``6_1_local``, the swaps, the
final session and the views. It was signed off with ``signoff run
signoff/fidx_slice_revb.toml --record -j 6``: **SIGNOFF PASS**.

Change against run ``revb_slice_local_repair``
----------------------------------------------

The second session makes the clock net of each macro clock pin over 90 ps
on the extraction again under its own name, with its pins and signal type,
inside the incremental global routing (``renew_net`` in ``eco/local.tcl``).
One pin qualified: ``g_copy[1].u_table/u_macro/clk`` at 108.0 ps, net
``clknet_macro_g_copy_1__u_table_u_macro_clk``.

Its buffer stands at (85.86, 59.13) um, below the macro row: the macros of
the table pair sit from y = 61.68 to 103.68 um, their halos and the channel
between them are placement blockages (``flow/fidx_slice/macros.tcl``), and
the pin is at y = 103.34 um, at the top of the macro's channel edge. The
net's length is therefore set by the floorplan; its layers were not. In the
Rev A database it ran 44.0 um on M3 and 9.8 um on M2.

Diagnostic sessions on the first session's ``6_1_eco`` showed that a net
that only loses its wire, or whose sink is connected again, keeps its
guide through the incremental global routing (guide boxes M4 1, M3 3, M2 4,
M1 1 before and after), and the detailed router drew the same wire again
(run ``revb_slice_local_repair``). Made again, the net got new guides (M4 3,
M5 3, M6 1, M3 2, M2 1, M1 1).

Results
-------

- The net now runs 44.2 um on M5 and 7.3 um on M6 (0.6 um of M4 and 0.1 um
  of M3 at its ends), read on ``6_final`` in a diagnostic session.
- Second session: 15 drivers over the limit, 8 swapped to SLVT;
  ``repair_design`` found 112 violations, resized 5 cells and put 105
  buffers on 108 nets; 3 cells took a cell of their old width; 4 port
  buffers (``dr_data[57]``, ``[61]``, ``[52]``, ``dr_addr[7]``); 17 setup
  swaps; 2 hold buffers; 188 nets of changed cells and the clock net routed
  again, no marker left (1,026, 67, 48, 0 over the iterations).
- The flow's figures (``reports/local.exposure``, ``reports/eco.exposure``):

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
     - 0
   * - second session, routed and extracted
     - -1.4 ps
     - +4.2 ps
     - 0
   * - after the swaps (final)
     - +5.4 ps
     - +4.2 ps
     - 0

- Counts (``reports/6_final.eco``): 828 added, 0 moved, 221 resized, 0
  removed, of 29,977 Rev A instances: 2.76% against 3%.

Sign-off
--------

``SIGNOFF PASS``, 29 checks passed; antenna (no rules in the kit), rebuilt,
levels, faults and record not applicable. Figures from ``report.json``:

- slack: setup +5.4 ps at SS in func (+5.674 ns in shift), hold +4.2 ps at
  FF, with 10 ps of hold uncertainty; clocks: clock slew 30.1 ps,
  port-register skew 31.0 ps.
- electrical: no pin over 90 ps at any corner in either mode.
- frozen: clock tree, pins, pin order, outline and placement, 5 of 5;
  goals: ``eco_added_moved_pct`` 2.76, 828 added, 0 moved, 221 resized;
  23,308 nets rerouted over both sessions.
- drc, lvs, equiv, rtl, gatesim, mutants, routing pass; power 96.69 mW,
  IR drop 0.57%.

The pending row of the Rev B slice was removed, since nothing fails under
it (the first whole run of this database failed only on that row).
