Design review
=============

The plan was reviewed against the statement of work before design work
started, and reviewed again when the slice hashes, the top's IR-drop check and
the ordering of blocks on the index stream were examined. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Run names are those of the top-level testbench
(``+test=NAME``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a skid FIFO of exactly R entries a slice keeps ``bc_ready`` high
       only while the skid is empty, and six ANDed slices fall to 0.74 to
       0.87 records per cycle at ``QUEUE_DEPTH`` 6. A single-flow burst
       overflows a flow request FIFO smaller than its round trip.
     - serious
     - Skid of R + 4 entries, ready while at least R are free. Flow request
       FIFO of R + 2 entries with the same rule. The skid carries only the
       bit positions and the marker.
     - ``workload`` (0.9715 records per cycle at ``QUEUE_DEPTH`` 6), ``burst``, the queueing model, overflow assertions in the slice
   * - 2
     - A record accepted right after a marker was written into the new copy,
       because the swap followed a registered idle flag that was two cycles
       old.
     - serious
     - The marker travels in order through ``bc_``, the skid and the flow
       FIFO. A slice swaps when the marker heads both FIFOs, all earlier
       writes are done and its previous drain has finished.
     - ``markers``: record, marker and record back to back, and a marker
       under contention, each block compared with the model
   * - 3
     - The 296-bit 5-tuple reduced as one polynomial hashes keys that differ
       by x^j p alike for every constant.
     - serious
     - The key is split into pieces of at most 128 bits, each with its own
       constant, and the products are added.
     - ``hash`` (the x^j p pairs for j = 0, 16 and 160) and the model test of the pair
   * - 4
     - Register replies had no back-pressure, so a burst of reads with
       ``idx_tready`` low lost every reply after the first.
     - serious
     - Reply FIFO of at least R + 2 entries whose room is a term of
       ``rec_tready``.
     - ``replies``: 48 reads in a burst with ``idx_tready`` low for 4,000 cycles mid-drain
   * - 5
     - A core reset alone emptied the storage side of the FIFO, dropped a
       presented ``idx_`` beat, cleared the write pointer from a foreign
       domain and left the open packet without its last beat.
     - serious
     - Both FIFO sides are held in reset by a synchronized copy of either
       reset and released together. A presented beat stays until accepted,
       and a cut block is closed by a cut beat.
     - ``core_reset``, ``stg_reset`` and ``both_reset``: each reset at 10 ns, swept over a crossing transfer, mid-drain with traffic, with a transfer in the first cycle after release
   * - 6
     - About 790 SRAM input nets per slice need 50 ps of hold. Rev B's 10 ps
       uncertainty would then need a buffer on each, against the 3% of
       instances that the ECO may add or move.
     - serious
     - The slice's hold repair keeps a margin beyond 5 ps, which also covers
       the 4 to 6 ps by which hold reads worse in flat timing. Rev B uses
       resizing and Vt swaps before buffers.
     - Rev A hold-slack histogram at FF from flat timing (run
       ``top_flat_annotated``). Rev B exposure on the Rev A databases
       (``make revb-exposure``): the slice has 1 endpoint under 5 ps of hold
       and 782 pins over 90 ps on 156 nets, against 882 instances (3%), and
       the top has 1 endpoint and 1,533 pins on 849 nets, against 828. Rev B
       changed-instance count not run yet
   * - 7
     - ``QUEUE_DEPTH`` moved the slice by about 2% while dense XOR trees took
       40% of its cells, so the sizing parameter could not set the size.
     - serious
     - Queue entries hold a row and a 64-bit mask and merge positions of one
       row. The slice-constant differences are low-weight powers of x.
     - Per-module cell counts at ``QUEUE_DEPTH`` 6, 8 and 16 at the first
       synthesis
   * - 8
     - The latency table read the flow table in the cycle of the slice's
       input register. Counted with registered ports the paths take 7 edges.
     - minor
     - The table is recounted.
     - ``latency``: both paths measured through ``LATENCY_BANK`` and
       ``LATENCY_FLOW``
   * - 9
     - The 296-bit hash and a uniform 0 to 5 decode in one stage came to
       about 860 ps at SS against 833 ps.
     - minor
     - The slice decode moves into the column broadcast stage.
     - Placed timing of the top at SS
   * - 10
     - With d0 to d2 = x, x^2 and x^4 and the hash bits at 113 to 127, the
       slice differences never reach the output bits for port and IPv4 keys,
       so all six slices set the same bits and a false match in one is false
       in all.
     - serious
     - d0 to d2 are x^96, x^104 and x^113 with the output at bits 127:113.
       Every slice pair's difference map has rank 15 on 32-bit and 40-bit
       keys, and the six maps together have rank 32 and 40.
     - ``model/check_constants.py`` in CI (fails on x, x^2, x^4), and the
       ``hash`` run, which requires every slice pair's filters to differ
   * - 11
     - The top's IR-drop run could pass with only the top's own cells as
       load, since no limit gives the slices' power, so the drop across the
       M7 straps would never be measured.
     - serious
     - The top's IR run loads each ``fidx_slice`` with its own measured
       power, SRAMs included, at its M6 supply pins, and the figure is named
       in the top's configuration.
     - Top-level ``ir`` check (not run yet)
   * - 12
     - A slice that swaps late behind a single-flow burst lets the other
       slices start draining block N+1 before its last words of block N, and
       nothing in a word told the blocks apart.
     - serious
     - The arbiter takes no word of block N+1 until all six trailers of
       block N are sent. The sixth trailer carries ``idx_tlast``, every word
       carries its block number, and replies are told apart by kind.
     - ``ordering``: one slice swaps late behind a single-flow burst, then an early marker, with ``idx_tready`` high 60% of the time
