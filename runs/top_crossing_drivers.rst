Top with strong drivers on the crossings over the south slices
===============================================================

This run rebuilt the top from its global routing stage (``make top-gds
TOP_SLICE_TARGET= TOP_VIEWS_TARGET=``, eight threads) on the ``4_cts``
database of run ``top_channel_blockages``, with the views and GDS of the
slice of run ``slice_gate_enables`` (SIGNOFF PASS). Scripts of the stages
of record:

- ``5_1_global_route``: commit 6134a3f (first tried in 95c5340, ecc0c8b
  and dfc1583). After
  the repair round, every net whose pins span the south slice row (1,385
  two-pin nets, each driven by a buffer) has its driver swapped for
  ``BUFx24`` SLVT inside the global router's incremental mode, and the
  drivers' inputs are repaired for slew on placement estimates with those
  nets held. The M7 spacing rule written in the stage is left off.
- ``5_route`` and ``5_2_eco``: unchanged.
- ``5_3_hold``: commit e2dd749. Crossings still over
  120 ps on the routed extraction get a rule of three times M7's minimum
  spacing (``crossing_m7``) and new guides; after the hold repair every
  signal net is routed again from its guide.

Three starts of the global routing stage were stopped or failed before this
one (below).

The crossings
-------------

In run ``top_channel_blockages`` the routed extraction had 59 pins over
120 ps at SS, each the far end of a two-pin net that runs about 110 um
straight north on M7 over a south slice. Over the whole top, 1,385 nets
make that hop (440 over each western slice and 386 over the eastern one on
M7, the rest in the vertical channels), every one a two-pin net driven by a
buffer: 892 ``BUFx6f`` LVT, 329 ``BUFx16f`` RVT, 142 ``BUFx12f`` RVT and 22
others (a diagnostic session on that run's ``5_2_eco``). In the SPEF of
that run, the net of ``wire28583/A`` carried 1.72 kohm (1.36 kohm on its
M7 segment) and 31.4 fF, of which 28.3 fF was coupling and 3.2 fF ground.

Diagnostic sessions on that run's ``5_2_eco`` with the five worst nets'
parasitics edited (OpenSTA at SS, flow libraries, no OCV):

.. list-table::
   :header-rows: 1

   * - Edit of the five nets
     - ``BUFx6f`` LVT (as routed)
     - ``BUFx12f`` SLVT
     - ``BUFx16f`` SLVT
   * - none
     - 138.5 to 145.9 ps
     - 
     - 
   * - M7 segment's resistance at a fifth, capacitance x1.3
     - 
     - 59.8 to 71.9 ps
     - 54.4 to 66.8 ps
   * - the same, capacitance x1.6
     - 
     - 72.1 to 87.1 ps
     - 64.8 to 80.3 ps
   * - coupling x0.35, ground x2
     - 
     - 54.2 to 59.7 ps
     - 52.8 to 58.1 ps
   * - coupling x0.5, ground x1.5
     - 
     - 67.1 to 72.3 ps
     - 65.3 to 70.3 ps

A rule of M7's next width (0.16 um at 0.072 um spacing) or of wider
spacing would therefore bring the crossings under Rev B's 90 ps, and the
drivers alone only to the Rev A limit. In diagnostic sessions of global
routing alone on the ``4_cts`` database (the stage's own script, its first
repair round skipped):

- the 0.16 um rule on all 1,385 nets, every net routed again: the router
  dropped the rule on 138 nets and more to remove overflow (GRT-0273), and
  was stopped;
- three times the minimum spacing at the minimum width, every net routed
  again: dropped on 30 nets and more, stopped;
- the spacing rule given only to the swapped drivers' nets, in the
  incremental mode: dropped on 58 nets, and the routing had not ended when
  the session's 50-minute limit ended it.

The stage therefore swaps the drivers and leaves the rule off.

Failed starts
-------------

- ``repair_design`` right after the swaps, on the global routes'
  estimates, stopped on EST-0104 (inconsistent parasitics state), with the
  incremental mode open and with it closed (the starts of commits 95c5340
  and ecc0c8b, about 35 minutes each, and a session of the stage's tail).
- With the incremental mode closed before the repair and opened again for
  the legalisation, the legalisation crashed the global router
  (``GlobalRouter::addDirtyNet``, signal 11; a session of the stage's tail).
- The stage of record repairs on placement estimates inside the same
  incremental mode, as the Rev B ECO does after its swaps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
     - Notes
   * - ``5_1_global_route``
     - +44.7 ps
     - -4.4 ps
     - 38,549
     - no overflow; 1,385 drivers swapped to ``BUFx24`` SLVT, one slew
       violation then found and one buffer; 4 pins over 120 ps on the
       estimates; SLVT 5.6% of cells, cell area 5,787.0 um2 (5,462.0 in
       run ``top_channel_blockages``)
   * - ``5_route``
     - 
     - 
     - 
     - no marker left (10,505, 1,676, 1,268, ..., 46, 6, 4, 4, 0 over the
       iterations)
   * - ``5_2_eco``
     - +35.4 ps
     - -6.9 ps
     - 
     - on the routed extraction; no swap needed; 8 pins over 120 ps (59
       in run ``top_channel_blockages``), up to 137.9 ps at
       ``wire35278/A``, every one a crossing with a ``BUFx24`` SLVT
       driver and 107 to 113 um of M7
   * - ``5_3_hold``
     - +37.8 ps
     - +5.0 ps
     - 38,670
     - the 8 crossings over 120 ps took rule ``crossing_m7`` and new
       guides; 110 endpoints under the margin, 121 hold buffers; every
       signal net (36,625) routed again from its guide, the clock nets
       kept: 11,439, 1,261, 865, 51, 9, 9 and 0 markers over the
       iterations, about 80 minutes
   * - ``6_final``
     - +37.8 ps
     - +5.0 ps
     - 38,670
     - TT setup +202.6 ps, hold +8.5 ps; no pin over 120 ps on the
       flow's extraction; SLVT 5.5% of cells, cell area 5,795.8 um2

Clock report of ``6_final`` (``flow/fidx/clock_report.tcl``, the flow's
extraction): ``core_clk`` registers 450.1 to 579.3 ps at SS (slew
51.5 ps), 342.5 to 444.8 ps at TT (slew 49.1 ps, limit 60 ps), 278.5 to
369.7 ps at FF; the slices' clock pins within 34.9 ps of each other at TT.

On the routed extraction of ``5_2_eco`` (a diagnostic session at SS, flow
libraries, no OCV, the limit set to 90 ps), 217 pins were over Rev B's
90 ps: 112 crossings (90.0 to 137.9 ps) and 105 other pins, mostly behind
``BUFx2`` to ``BUFx5`` LVT drivers. The Rev B top ECO now gives the
crossings over 90 ps the spacing rule and new guides (commit 57e91f8),
which the hold stage here did for the 8 over 120 ps.

Sign-off
--------

``signoff run signoff/fidx.toml --record --out build/signoff/fidx -j 7``
on ``6_final`` and the GDS of this run, with the files of commit 3d791f1:
SIGNOFF PASS, 30 checks passed, not applicable ``frozen``, ``antenna``,
``rebuilt`` and ``record`` (about 57 minutes). A first run with the files
of commit 67ab5c6 failed ``electrical`` and ``clocks`` only with "nothing
fails under the pending row" for ``fidx:electrical:slew/*`` and
``fidx:clocks:port_skew/*``; it was stopped before ``drc`` and the record,
and the two rows were removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +37.8 ps, ``u_hash/hash[22]`` to ``u_broadcast/g_column[2].north_tag[14]``
   * - hold, func, FF
     - +3.3 ps, ``rec_tdata[2]`` to ``u_ingress/in_data[2]``
   * - slew, SS / TT / FF
     - no pin over 120 ps; worst 118.5 / 116.3 / 115.2 ps at ``wire34877/A``
   * - port register skew, ``core_clk``, SS / TT / FF
     - 40.6 / 37.0 / 35.3 ps against 41.7 ps, none of 341 over
   * - clock-pin slew, TT
     - 49.1 ps against 60 ps
   * - IR drop, VSS / VDD
     - 1.98% / 1.94% against 2%, at ``u_slice_1``
   * - power, workload at TT
     - 607.9 mW
   * - DRC deck
     - ran 258 rules, no violation judged

The worst slew is a crossing over a south slice, 1.5 ps inside the limit,
and the IR drop 0.02 points inside the top's share: both are close, and
both are listed as risks for a rebuild that moves them.

Rev B exposure of ``6_final`` (``make revb-exposure``): 1 endpoint under
5 ps of hold (worst 3.3 ps), 187 data pins over 90 ps on 155 nets (worst
118.5 ps), 10 clock pins over 90 ps on ``clknet_2_2__leaf_core_clk_regs``
(up to 112.1 ps at FF), against 1,109 instances (3% of 36,998).
