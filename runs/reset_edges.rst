Rebuild after the latency and reset mends
=========================================

Two faults of the top's RTL were mended after RTL freeze, so both levels are
laid out again from commit ``ffb4d9b`` and the Rev B ECO is run again on the
new Rev A databases.

Latency drop edge
-----------------

``fidx_latency`` ended a pending measurement on any record or marker in the
ingress register before it looked at the busy flag. A beat accepted at
w + 2 (w the write edge) reaches that register at w + 3, the edge at which
the flag is first sampled low, so the measurement was dropped. The branch
that ends a measurement now comes first (commit ``6bb9b9e``).

.. list-table::
   :header-rows: 1

   * - Latency run, second beat
     - Before
     - After
   * - record at w + 2, bank path
     - ``LATENCY_BANK 9``, expected 7
     - 7
   * - marker at w + 2, bank path
     - ``LATENCY_BANK 9``, expected 7
     - 7
   * - record at w + 2, flow path
     - ``LATENCY_FLOW 0``, expected 6
     - 6
   * - beat at w or w + 1
     - dropped
     - dropped

Reset arrival at the FIFO's read side
-------------------------------------

``stg_fifo_rst_n`` was asserted asynchronously and used synchronously by
``held``, ``read_ptr`` and ``read_gray``. A core reset that reached ``held``
one storage edge after the pointers let the read side see pointers at zero
with ``held`` low and present a word already sent, with ``idx_tlast``, after
which no cut beat came. The core side's FIFO reset and the core reset had the
same form for the grants, the write pointer and the slices' drains. Every
domain's logic now takes its reset from a second synchronizer, the read side
holds and clears its pointer at one edge, and the write side clears its
pointer only while it sees the read side hold (commit ``9743e9b``).

The own check ``reset_skew`` holds one read-side flop at its old value across
the edge at which the FIFO reset is first seen, for 90 core resets at six
offsets (seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - before the mend (commit ``f7aeaab``)
     - ``CHECK reset_skew FAIL 17 violations (held skewed: 17 of 18 resets)``,
       first "a word already sent (2 words back), sent twice"
   * - mended, ``held`` taken from the flop alone (planted)
     - ``FAIL 18 violations (read_held skewed: 18 of 18 resets)``
   * - mended
     - ``PASS``, at most 2 further words after the presented beat

The first version of the bench released the force 1 ps before the next edge.
Verilator then shows the flop's newly loaded value at once, so the readers
never saw the skew there, and the planted input passed. The force now lasts
until 1 ps after that edge.

Function and checks at the new RTL
----------------------------------

- Top, ``--only lock,design,bench,coverage,mutants``: bench 16 of 16,
  coverage 4 of 4 items (100% of lines and branches), mutants 26 of 30
  (survivors 2, 15, 17, 18) and 20 of 20 in control. The coverage build's
  ``hash`` run first failed on two random flows drawn onto one table entry;
  the bench now draws them again.
- Four-state reset (``reset_xcheck``): PASS, 0 unknown of 14,106 control
  samples. Scan noise at RTL: PASS.
- Top synthesized on the slice's placed views, in a scratch build:
  ``signoff --early`` PASS (constrained, exceptions, sdc), and ``--only
  crossings`` on its floorplan database passed every item but one scan
  output, whose chain is stitched only later in the flow.

Layout
------

The slice's RTL is unchanged, and the slice was built again because the
machine's build folder was empty (``make slice-views``, six threads, run
``reset_edges_slice`` in ``runs/runs.csv``). Its stages gave these figures
(flow reports, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - Hold
     - Cells
   * - ``4_cts``
     - -8.8 ps
     - +5.1 ps
     - 30,562
   * - ``5_1_global_route``, no overflow
     - -12.3 ps
     - +12.0 ps
     - 30,809
   * - ``5_route``, no marker
     - -2.7 ps
     - +6.0 ps
     - 30,809
   * - ``6_final``
     - +9.6 ps
     - +5.5 ps
     - 31,093

``signoff run signoff/fidx_slice.toml -j 6`` on it ended ``SIGNOFF PASS
fidx_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels``:
setup +4.5 ps at SS, hold +1.2 ps at FF, utilization 52.3%, 96.53 mW at TT
on the workload, IR drop 0.62%, no DRC violation beyond the stock classes
(11,984 markers in 13 rules), and mutant 90 of the control draw surviving
as before. The run was made without ``--record``; its figures lie within
the record check's 2% of the rows in ``runs/signoff.csv``.

The top's layout was started from its global route of the same session
(``make top-gds``, eight threads), and follows below when it finishes.
