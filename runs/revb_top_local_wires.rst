Rev B top with local wires on the routed ECO
============================================

``make top-revb-gds`` (eight threads) at commit e93d9c4 and the commit that
follows it, on the routed ECO database ``6_1_eco`` of run
``revb_top_crossing_rule``, whose inputs had not changed, so make kept it.
Two new sessions work on its extraction and route only the nets they
change, every other wire staying as it was. Figures are the stages' own
reports on the flow's extraction (``reports/local.exposure``,
``hold.exposure``, ``eco.exposure``, ``6_final.eco``).

Cause
-----

Run ``revb_top_crossing_rule`` left 18 pins over 90 ps at SS. A diagnostic
session read the wire and guides of each net on ``6_final``:

- The 10 leaf-buffer inputs sit on one branch net of the register tree,
  ``clknet_2_2__leaf_core_clk_regs``, where a ``BUFx24`` drives 17 ``BUFx12``
  over 131 um of wire, 74 um of it on M4. The global router draws the net
  again on M4 and M5 when its layers are M4 to M7, and on M6 and M7, whose
  resistance per micron is about 40% lower, when they are M6 and M7.
- The 8 data pins are crossings over the south slices (``BUFx24`` SLVT
  drivers, 108 to 115 um on M7) without the spacing rule. All had read
  65.3 to 89.4 ps on the Rev A extraction. The 108 crossings that had the
  rule read at most 79.2 ps.
- The 108 ruled nets still had guides like the Rev A ones (one M7 box),
  so the swap of their drivers did not make the global router draw them
  again, as ``eco/fidx.tcl`` expects. Made again in this ECO session, which
  lacks the slices' routing view, such a net got guides on M1 to M3 across
  the slice.

Fix
---

- ``6_1_local`` (``eco/fidx_local.tcl``) makes the branch net again under
  its name inside the incremental global routing with the clock layers set
  to M6 and M7 (guides M6 44, M7 16, plus the pin stacks), gives the rule to
  the 34 crossings over 85 ps, clears their wires and keeps their guides.
  The detailed router ended clean (597, 49, 37 and 0 markers).
- Its extraction read the branch net's pins at 68.2 to 78.2 ps (111.9 ps
  before), hold -0.3 ps at FF, and 4 new crossings over 90 ps (104.7 to
  111.8 ps, at most 84.4 ps before). Each had been moved to make room for a
  ruled net and lay on M7 between two unruled crossings at the minimum
  pitch, in a gap of six tracks between two ruled nets.
- ``6_1_hold`` (``eco/fidx_hold.tcl``) repairs hold on that extraction with
  the crossings held (18 buffers at the endpoints), and gives the rule to
  the 5 crossings over 85 ps and their 9 unruled neighbours one track away.
  Its 36 changed nets and 14 ruled nets were routed with no marker left
  (36, 16, 18, 14, 13, 8, 7, 7 and 0 markers).
- The swap session found nothing to swap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF (10 ps)
     - Pins over 90 ps at SS
   * - ``6_1_eco`` (run ``revb_top_crossing_rule``)
     - +16.1 ps
     - +1.6 ps
     - 18
   * - ``6_1_local``
     - +16.1 ps
     - -0.3 ps
     - 4
   * - ``6_1_hold`` and final
     - +16.1 ps
     - +4.0 ps (SS +15.0 ps, TT +9.3 ps)
     - 0

Instances: 249 added, 0 moved, 69 resized, 0 removed of 36,998, which is
0.67% against 3%.

The mean latency of the ``core_clk`` registers at SS moved from 500.2 to
499.9 ps between ``6_1_eco`` and ``6_1_local`` (``flow/fidx/clock_report.tcl``
in diagnostic sessions). Their spread stayed at 453.2 to 583.4 ps.

The first launch of ``6_1_local`` stopped on an undefined variable before
any change. A later edit of ``eco/crossings.tcl`` started the stage again.
That run was stopped during loading, the procs went to a file of their own
(``eco/m7_runs.tcl``), and the stage's stamp was written again from the
unchanged inputs of the finished run. That run's log was overwritten, so
the marker counts above come from a copy read during the run.

Sign-off
--------

``signoff run signoff/fidx_revb.toml --record -j 12`` on the databases of
this run (``build/top_revb`` and the Rev B slice of run
``revb_slice_clock_layers``):

- The first run ended SIGNOFF FAIL, 29 checks passed; ``crossings`` failed
  on the ``scan_in`` into the slices, an entry that the Rev A top's
  configuration has and the Rev B one lacked. The entry was added (commit
  ebc9031), and ``--only crossings`` then passed, 7 of 7.
- The second ended **SIGNOFF PASS**, 30 checks passed (commit ea8f41d):
  setup +16.1 ps at SS (``u_hash/hash[3]`` to a broadcast column register),
  hold +3.3 ps at FF with 10 ps, no pin over 90 ps (worst 89.25 ps at SS,
  ``u_hash/place24629/A``), register port skew 39.4 ps at SS, clock pin
  slew 49.0 ps at TT, 608.47 mW at TT on the workload, IR drop 1.98% (VSS)
  and 1.94% (VDD), ``eco_added_moved_pct`` 0.67 (249 added, 0 moved, 69
  resized), DRC and LVS clean. Its figures are in ``runs/signoff.csv``.

After the run, a comment of ``eco/fidx.tcl`` was corrected (commit after
the release run): it had said that the drivers' swap makes the global
router draw the ruled crossings' guides again. Only comment lines changed,
but the stage's key covers the file, so ``make eco`` runs ``6_1_eco`` and
the stages after it again on the next build.
