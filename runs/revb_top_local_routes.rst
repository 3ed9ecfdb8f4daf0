Rev B top on the top of run top_rehang_gates, routing only changed nets
=======================================================================

This run started the Rev B ECO of the top (``make top-revb-gds``, eight
threads) on a copy of the routed Rev A top of run ``top_rehang_gates``, with
the Rev B views of the slice of run ``revb_slice_output_margin``, and the
scripts of commit da22b6e, where only the nets of new, resized or moved
cells lose their wires (every signal net did before).
The routing did not converge, and the run was stopped (its process group
ended by its id) at the first round of reroutes, so that the session could
land; no Rev B top database, views or sign-off came of it.

The first session (``logs/6_1_eco.log``, ``reports/eco.exposure``):

- 805 clock nets and 770 clock buffers frozen.
- Rev A read at Rev B limits: 520 pins over 90 ps, hold +0.6 ps at FF
  with the 10 ps uncertainty, setup +30.6 ps at SS.
- 471 drivers of nets over the limit, 468 swapped to SLVT;
  ``repair_design`` at a 10% margin found 711 slew violations, resized 12
  cells and put 771 buffers on 700 nets; 4 cells sized up in a full row
  took a cell of their old width. Hold: 94 endpoints, 94 buffers.
- After the repair, on its estimates: setup +18.5 ps at SS, hold +4.0 ps
  at FF, no pin over 90 ps.
- 1,681 nets of new, resized or moved cells lost their wires.
- Detailed routing: the router stopped with DRT-1231 (a pin without access
  point) on a pin of an unchanged cell in each attempt, each time after
  its second iteration: ``u_broadcast/g_column[1].src[4]/D`` (10,829
  markers after the first iteration, 934 after the second),
  ``u_index_fifo/g_entry[7].stored[43]/SE`` (11,562, 1,645) and
  ``g_drain_skid[4].skid_word[51]/SE`` (12,268, 2,339). Each net named was
  cleared and routing started again, four attempts at most.
  The fourth attempt passed that point (12,884, 2,960, 2,654, 2,088) but
  stalled at 2,042 markers over its last iterations, and the first reroute
  of the 714 nets at markers had started when the run was stopped.

Cause and next step
-------------------

The pins that lose their access points belong to unchanged cells beside
the new buffers, whose nets keep their wires. The Rev A hold stage, with
163 buffers, met none; this ECO places 865. The next step is to clear, with
the changed nets, the nets of every cell that abuts a new or moved cell, so
that the router can reach those pins again, and to judge it on the first
two iterations.
