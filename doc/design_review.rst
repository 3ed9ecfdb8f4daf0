Design review
=============

The plan was reviewed against the statement of work before design work
started, and reviewed again when the slice hashes, the top's IR-drop check and
the ordering of blocks on the index stream were examined. Rows 13 to 16 come
from the review of the strip registers on the slices' returns and the second
broadcast register set of each column, which the routed top's functional
setup misses called for. Rows 17 to 21 come from the review of the closure
plan for Rev A. Each row gives the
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
     - Every flop that acts on a reset takes it at one edge of its clock. The
       FIFO's read side holds and clears its pointer at one storage edge, and
       the write side clears its pointer only while it sees the read side
       hold. A presented beat stays until accepted, and a cut block is closed
       by a cut beat.
     - ``core_reset``, ``stg_reset`` and ``both_reset``: each reset at 10 ns, swept over a crossing transfer, mid-drain with traffic, with a transfer in the first cycle after release; own check ``reset_skew``: a core reset with each read-side flop taking it one storage edge late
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
       (``make revb-exposure``) on the slice of run ``slice_gate_enables``
       and the top of run ``top_rehang_gates``: the slice has 5 endpoints
       under 5 ps of hold and 737 data pins over 90 ps on 177 nets, plus 1
       clock pin, against 899 instances (3% of 29,977); the top has no
       endpoint under 5 ps and 520 data pins on 471 nets, no clock pin,
       against 1,119 (3% of 37,324); on run ``top_one_round`` it had 2
       endpoints, 567 data pins on 526 nets and 2 clock pins. On the top
       of run ``top_crossing_drivers`` (``make revb-exposure``): 1 endpoint
       under 5 ps (worst 3.3 ps), 187 data pins over 90 ps on 155 nets
       (worst 118.5 ps), and 10 clock pins over 90 ps, the inputs of leaf
       buffers on the branch net ``clknet_2_2__leaf_core_clk_regs`` (up to
       112.1 ps at FF), against 1,109 (3% of 36,998). Rev B slice ECO (run ``revb_slice_clock_layers``,
       SIGNOFF PASS): 828 added, 0 moved, 221 resized, 2.76%, hold +4.2 ps
       at FF with 10 ps of uncertainty, no pin over 90 ps. Rev B top
       ECO (run ``revb_top_local_routes``): 865 buffers on the repair's
       estimates, routing stopped unfinished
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
     - Top-level ``ir`` check: 1.59% with each slice loaded with its own
       96.5 mW (run ``top_scaled_repair``), 1.98% with 96.56 mW on the new
       outline (run ``top_closure``)
   * - 12
     - A slice that swaps late behind a single-flow burst lets the other
       slices start draining block N+1 before its last words of block N, and
       nothing in a word told the blocks apart.
     - serious
     - The arbiter takes no word of block N+1 until all six trailers of
       block N are sent. The sixth trailer carries ``idx_tlast``, every word
       carries its block number, and replies are told apart by kind.
     - ``ordering``: one slice swaps late behind a single-flow burst, then an early marker, with ``idx_tready`` high 60% of the time
   * - 13
     - A registered ``dr_ready`` in front of a single strip register would
       let a slice send only every other word, and a word sent at the edge
       after the buffer filled would be lost.
     - serious
     - Each drain interface ends in a two-entry skid buffer. Its ready is a
       flop that is high while the skid register is empty, so the word sent
       after ready falls always has a place, and the arbiter reads the main
       register directly.
     - ``workload`` (0.9715 records per cycle, as before), ``replies`` and
       ``ordering``, whose low ``idx_tready`` stalls the arbiter and fills
       the skid registers, and the mutant check on ``fidx_drain_skid``
   * - 14
     - A slice's trailer of block N waiting in the strip could be overtaken
       by its first words of block N + 1, or be missed by the arbiter's
       block ordering.
     - serious
     - The buffer passes words in order. The arbiter decodes the trailer
       from the main register at the transfer, so the hold on block N + 1 is
       unchanged.
     - ``ordering`` and ``markers``, each block compared with the model
   * - 15
     - The strip register delays every busy flag by one edge, so
       ``LATENCY_BANK`` and ``LATENCY_FLOW`` would read one cycle high, and
       a record accepted shortly behind another could see the flags low
       while the first was in the slice's input or hash stage and be
       measured as isolated.
     - serious
     - ``BUSY_FALL_OFFSET`` is 2, and the idle test covers the two cycles
       after a beat in the broadcast registers.
     - ``latency``: 9 worst case, 7 bank and 6 flow path typical, and 7 for
       records 1 to 6 cycles behind an isolated one
   * - 16
     - The second broadcast set and the skid buffers raise the top from
       3,375 to 5,406 flops and add clock load. Synthesis could merge each
       column's two sets back into one, so the layout could not place the
       north set at its slice.
     - minor
     - Every added data register is behind a clock gate that opens only for
       a beat or a drain word, so idle power grows by the leakage of the
       added flops and the ungated clock tree up to the gates. The broadcast processes carry a keep attribute.
     - Top synthesis (``top-synth``): 2,154 broadcast flops, with both
       ``valid`` flops and all 128 ``north_src`` bits of each column present
       by name, and 155 flops in each skid buffer. The top's power check has not been run on
       this RTL
   * - 17
     - A record with r rows in one bank writes last at edge 7 + r - 1, and
       with six slices about 31% of isolated records already write at edge
       9, the latency bound. A register between the accept and the bank
       writes would break the bound for them.
     - serious
     - No register is added on the forward path. The broadcast into the
       north slices is shortened by a second column register set in the row
       channel, loaded at the same edge as the first.
     - ``latency`` (9 cycles worst case) after the RTL change, and the
       routed top's setup at SS (run ``top_closure``)
   * - 18
     - Each level counts its port budgets from its own mean register clock,
       and the two means differ by up to 35 ps at SS, with 5% derate on the
       insertion that launch and capture don't share. A split of 500 ps each
       way gave the top only about 404 ps of a broadcast cycle.
     - serious
     - The slice's budgets are derived from the routed top's arrival and
       required times, which carry the offset and the derate (specification,
       port budgets).
     - ``scripts/port_budgets.tcl`` on run ``top_scaled_repair``, the slice's
       sign-off at its new budgets (not run yet)
   * - 19
     - The slice's returns were held with a minimum output delay of 0, while
       the top's registers sit up to 35 ps after the slice's and the
       unshared insertion takes its derate, so a return could race the top's
       capture (-10.3 ps on a slice scan output at SS).
     - serious
     - A minimum output delay of -70 ps on every return holds it 75 ps after
       the slice's mean clock, the SS need of 65 ps measured on the top of
       run ``top_closure`` and 10 ps. This also pays Rev B's extra 5 ps of
       hold once in the shared slice. The top is built on the routed slice's
       views, since views of the slice's clock tree left it 32 ps short of
       hold at the skid registers.
     - The slice's hold at its own sign-off, the top's hold at SS and FF
       (run ``top_closure``, and the next slice run)
   * - 20
     - A slice core sized from its synthesized cells ended at 58.5%
       utilization, and a slice grown in depth alone would make the top
       1.73 times as wide as deep.
     - minor
     - The core is sized for the final cell area measured in the last run,
       and grows in width through 9.45 um macro channels (151.902 x 105.84 um
       slice, 495.936 x 260.55 um top).
     - Own ``targets`` checks of both levels, which hold utilization and the
       top's aspect between 1.8 and 2.2
   * - 21
     - The SRAMs have a typical view only, derated by 10%, while the cells
       are about 1.35 times slower at SS than at TT, so slacks on SRAM paths
       read optimistic.
     - minor
     - Slacks on SRAM paths are stated as estimates. The worst SRAM-launched
       and SRAM-captured paths are reported with the SRAM arcs scaled by the
       cells' ratio, as a listed risk.
     - ``scripts/sram_risk.tcl`` in the slice's run record
