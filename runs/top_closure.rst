Top: closure pass on the new outline
====================================

This pass rebuilt the top from synthesis on the new slice outline (run
``slice_outline``), with the changes that the classes of run
``top_scaled_repair`` called for:

- RTL: each slice's drain words pass a two-entry skid buffer and its status
  a register in the strip before any decision logic, and each column has a
  second broadcast register set for its north slice (5,376 flops against
  3,375).
- Placement: the north copies' gated registers are fenced into the row
  channel under their slice, the skid buffers and the copies' valid and
  select flops into a 12 um band at the top of the strip under their column.
- Clock tree: each clock gate whose registers are late takes its clock from
  one buffer further up the tree.
- Constraints: ``scan_in`` and the slices' scan pins are timed for setup in
  shift mode only; hold is kept.
- Global route: slews and setup are repaired on 1.3 times the wire RC, hold on
  the platform's own figures.

Every OpenROAD session ran with six threads, and ``signoff run
signoff/fidx.toml --record -j 8`` judged the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_scaled_repair``
     - ``top_closure``
   * - Die
     - 473.04 x 247.59 um
     - 495.936 x 260.55 um (aspect 1.90)
   * - Setup, every corner and mode
     - -286.5 ps at SS (scan_in), -33.8 ps functional
     - passes
   * - Hold
     - -10.3 ps at SS, one endpoint
     - -32.1 ps at SS, -27.9 ps at FF, 121 to 252 endpoints
   * - Pins over 120 ps at SS
     - 267 (worst 229 ps)
     - 286 (worst 267 ps)
   * - Port register skew at SS / TT / FF
     - 70.4 / 54.2 / 45.3 ps
     - 46.1 ps at SS, TT and FF pass
   * - Clock-pin slew at TT
     - 60.7 ps
     - 54.9 ps, passes
   * - Hold buffers, share of cell area
     - 7.27%
     - 6.45%
   * - Cells, final
     - 29,217
     - 37,995

Setup is closed: sign-off finds no setup miss in any corner or mode, and flat
timing gives +1.8 ps at SS in func mode. The drain words need 437 ps of the
top at SS after the slice's mean register clock, against 698 ps before, and
the broadcast 449 ps against 622 ps (``scripts/port_budgets.tcl`` on this
run).

The hold misses sit on the slices' returns into the skid registers, which now
stand beside the south slices' pins:

.. code-block:: text

   fail hold/func/SS: -0.032084 ns (at least 0), u_slice_2/dr_addr[4] to
   g_drain_skid[2].u_drain_skid/skid_word[4]$_DFF_P_/D; 121 of 12985 endpoints miss

The top was built and repaired on views of the slice's clock tree database,
and judged on the routed slice's views, whose clock-to-output is shorter. The
slice itself also missed its own return hold (run ``slice_outline``). The
flow now builds the top on the routed slice's views, and the slice's returns
carry a minimum output delay of -70 ps set from this run's figures; neither
has been built yet.

The slews over the limit are long-wire buffers of the repair at global
routing, on nets that cross a south slice on M7 and can be buffered only in
the channels and the strip. The routed repair that would read the extracted
wires could not be used at the top (run ``top_routed_eco``).

Port skew at SS is 46.1 ps against 41.7 ps on 5 of 341 port registers, the
record input registers of ``u_ingress``, no longer the broadcast. The clock
gate moves brought the north copies' branches within the limit. Moving lone
late registers the same way was tried and gave 114.6 ps of clock-pin slew at
SS and 108.4 ps at TT, so it was dropped.

Other checks of the run pass, among them DRC, LVS, routing, equivalence and
gate-level simulation (24 of 24). Its IR drop of 0.68% and power of 26.3 mW
are those of the top's own cells alone: the slice's run was still going, so
no slice power was loaded (the levels check says so), and they are not
comparable with the 1.59% of run ``top_scaled_repair``. A run of the power
and IR checks alone after the slice's run (``--only power,ir,levels``) loaded
each slice with its 96.56 mW and gave 605.7 mW and 1.98% of drop, within the
top's 2%.

A run of the open groups alone on the committed configuration (``--only
crossings,slack,clocks,electrical,levels``) ended ``SIGNOFF PARTIAL`` with
crossings passing and every other failure on the pending list. The crossing check failed
on ``scan_in``, which the setup exception makes an asynchronous input; the
configuration now lists it with its reason, which a run of that check alone
confirmed (below). The levels check fails because the slice's GDS is that of
run ``slice_outline``, whose own run does not pass.
