Rev B top on the signed-off Rev A top, with the crossing rule
=============================================================

``make top-revb-gds`` (eight threads) on ``build/top/6_final.odb`` of run
``top_crossing_drivers`` (SIGNOFF PASS) and the Rev B slice views of run
``revb_slice_clock_layers``, with the scripts of commit 57e91f8
(``eco/fidx.tcl``). Figures are the stages' own reports on the flow's
extraction (``build/top_revb/reports/eco.exposure``, ``6_final.eco``,
``6_final.metrics``); no whole sign-off of this database was run.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF (10 ps)
     - Pins over 90 ps at SS
   * - Rev A top, its extraction
     - +37.8 ps
     - 0.0 ps
     - 196
   * - after the repair, on its estimates
     - +37.1 ps
     - +4.0 ps
     - 110
   * - routed, extracted (and final)
     - +16.1 ps
     - +1.6 ps (SS +15.0 ps, TT +9.1 ps)
     - 18

- The transition repair swapped 54 of 155 drivers to SLVT, held the
  1,385 crossings over the south slices, and gave the 100 crossings over
  90 ps a rule of three times M7's minimum spacing with new guides.
- Instances: 231 added, 0 moved, 69 resized, 0 removed of 36,998: 0.62%
  against 3%.
- Routing: the 460 nets of changed cells got new guides, then all 36,361
  signal nets were routed again from their guides (clock nets kept):
  10,562, 976, 566, 32, 5, 4, 4 and 0 markers over the iterations.
- Left over 90 ps: the 10 inputs of leaf buffers on the register tree's
  branch net ``clknet_2_2__leaf_core_clk_regs`` (up to 111.9 ps at
  ``clkbuf_leaf_25_core_clk_regs/A``), which the frozen tree keeps, and 8
  data pins, up to 117.7 ps at ``wire28472/A``.

A partial sign-off, ``signoff run signoff/fidx_revb.toml --only
timing,electrical,clocks,goals,frozen --out build/signoff/fidx_revb_partial
-j 7`` (SIGNOFF FAIL, a partial run): ``slack`` 42 of 42 (setup +16.1 ps
at SS, hold +1.6 ps at FF and +15.0 ps at SS with 10 ps), ``clocks`` 16
of 16, ``frozen`` 5 of 5, ``sdc``, ``corners``, ``constrained`` and
``exceptions`` passed; ``electrical`` failed on the same 18 pins at SS (13
at TT, 14 at FF), worst ``wire28472/A`` 117.7 ps and
``clkbuf_leaf_25_core_clk_regs/A`` 109.7 ps; ``goals`` could not be judged
in a partial run, whose other checks give its figures.

Next: renew the wire of that clock net inside the incremental global
routing, as the Rev B slice's second session does for its SRAM clock net,
and find why the 8 data pins stayed over (whether the router dropped the
rule on them); then the whole sign-off of ``signoff/fidx_revb.toml``.
