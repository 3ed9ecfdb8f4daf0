Testbench
=========

The testbench ``fidx_tb`` drives ``fidx`` on its record stream and checks
every index word and register reply that leaves it against a model of the
design held in ``tb/fidx_tb_pkg.sv``. It is the bench of both sign-off
configurations. At the slice's gate-level runs the slice's netlist stands in
all six instances under the top's RTL, and at the top's the slices are RTL.

The slice is therefore tested by this bench only inside the top, at the
default ``QUEUE_DEPTH`` of 6. A second bench, ``tb/fidx_slice_tb.sv``, drives
the slice alone at its ports at ``QUEUE_DEPTH`` 6, 8 and 16 for the own check
``slice_ports`` (own checks chapter, Slice at its ports).

Stimulus and checking
---------------------

``core_clk`` runs at ``+period_ns`` (833.3 ps unless given) and ``stg_clk``
at 1 ns, with a phase that moves with the seed. Both resets are asserted at
the start and released at random times. Records, markers and register beats
are queued with gaps and presented on ``rec_``, and ``idx_tready`` is driven
at random with a percentage that each test sets. Every accepted beat updates
the model, every word taken on ``idx_`` is compared with the model's words of
its slice in order, and replies are compared in order (Reference model,
Timing in the expectations). A run prints ``BENCH PASS``, or ``BENCH FAIL``
after its errors, and stops at the tenth error or when a watchdog ends it
after 150 us.

``scan_en`` and ``test_mode`` are held at 0. ``scan_in`` takes a new random
byte at every ``core_clk`` edge unless ``+scan_in=zero`` is given.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+test=NAME``
     - ``workload``
     - test to run
   * - ``+seed=N``
     - 1
     - seed of the stimulus and of the ``stg_clk`` phase
   * - ``+period_ns=T``
     - 0.8333
     - ``core_clk`` period
   * - ``+scan_in=random``, ``+scan_in=zero``
     - ``random``
     - ``scan_in`` driven at random on every cycle, or held at 0
   * - ``+trace``
     - off
     - one ``TRACE`` line for each cycle of each clock, with the outputs of
       that clock's domain

Tests
-----

The sign-off configurations run each test once, with the seed given.

.. list-table::
   :header-rows: 1

   * - Test
     - Seed
     - Traffic
   * - ``workload``
     - 1
     - uniform keys over 4,096 flows with ``rec_tvalid`` high, markers 8,192
       cycles apart; records per cycle
   * - ``latency``
     - 2
     - isolated records with one to three rows in one bank, read back from
       the latency registers; a second record or marker accepted at the
       write edge or the edge after it, which drops the measurement, and at
       the second edge after it, which keeps it
   * - ``markers``
     - 3
     - markers under contention and back to back, lone drains of one slice
   * - ``early``
     - 4
     - markers one cycle short of the gap and at the gap, an early marker
       during a drain
   * - ``burst``
     - 5
     - single-flow bursts, a count at its limit, collisions past 2^15
   * - ``replies``
     - 6
     - register map, writes and reads, 48 reads with ``idx_tready`` held low
   * - ``hash``
     - 7
     - key pairs that differ by a multiple of the field polynomial, IPv4 keys
   * - ``ordering``
     - 8
     - word order of each slice with ``idx_tready`` high 60% of the time
   * - ``core_reset``, ``stg_reset``, ``both_reset``
     - 9, 10, 11
     - resets swept over a reply's crossing and in mid-drain
   * - ``cases``
     - 12
     - the model's directed cases, compared word for word

Scan inputs in functional traffic
---------------------------------

A setup-only false path in func mode from the ``scan_in`` ports to the
slices' ``scan_in`` pins, with the hold checks kept, is safe only if no
value on those pins reaches a functional register or an output while
``scan_en`` is 0. ``scripts/scan_noise.py`` shows this by running each test
twice from one build, with ``+scan_in=random`` and with ``+scan_in=zero``,
and the same seed and the same random start of every register
(``+verilator+rand+reset+2``). Both runs must print ``BENCH PASS``, and
their ``TRACE`` lines must be identical line for line. These record
``rec_tready`` and ``scan_out`` at every falling edge of ``core_clk``, and
``idx_tvalid``, ``idx_tlast`` and ``idx_tdata`` at every falling edge of
``stg_clk``. The noise byte is drawn from ``$urandom`` in both settings, so
that the same records are presented. The script's build defines
``SCAN_NOISE_COUNT``, which makes each run print how many ``scan_in`` bits
changed, and the check fails when the random run shows none.

At RTL the slices do not read ``scan_in`` and the top only strings it
between them, so the RTL run shows little beyond a sound bench. The
evidence is the gate-level run on the top's final netlist with the slice's
final netlist in all six instances and cell models from the kit's Liberty.
There ``scan_in[k]`` reaches, through hold buffers, the ``SI`` pin of the
first scan flop of slice chain 3k, so 8 of the 24 slice chains start on
noise. The other 16 start on the ``scan_out`` of the slice chain before them,
whose value is the state of a functional flop.

.. list-table::
   :header-rows: 1

   * - Design
     - Tests and seeds
     - Printed
   * - RTL (``make check-scan-noise-rtl``, in ``make ci``)
     - ``workload`` 1, ``cases`` 12, ``replies`` 6
     - ``CHECK scan_noise_rtl PASS 3 tests, both settings BENCH PASS,
       outputs identical in 133748 core cycles``
   * - routed Rev A netlists of both levels (``make check-scan-noise``)
     - ``workload`` 1, ``cases`` 12, ``replies`` 6
     - ``CHECK scan_noise_gates PASS 3 tests, both settings BENCH PASS,
       outputs identical in 133748 core cycles``

The random runs changed 64,668, 409,456 and 61,245 ``scan_in`` bits in the
three tests, at both levels. The netlists were copies of the routed Rev A
final netlists of both levels. The gate-level build took 392 s with four
threads and its six runs 68 s.

The check fails on two inputs, run by ``tests/checks/demonstrate.sh`` with
the workload alone. In a copy of the slice's RTL, bit 16 of its input
register ``in_src`` takes ``scan_in[0]``. In a copy of the slice's netlist
(``tests/checks/tie_scan_enable.py``) the ``SE`` pin of ``in_src[16]``, the
first flop of chain 0, is tied high, so that this flop loads ``scan_in[0]``
in place of its data, and the run at 0 fails as well.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
   * - RTL with ``scan_in[0]`` into ``in_src[16]``
     - ``CHECK scan_noise_rtl FAIL workload seed 1 scan_in random: BENCH
       FAIL, ...; workload seed 1: outputs differ in 128 of 29712 samples``
   * - slice netlist with ``SE`` of ``in_src[16]`` tied high
     - ``CHECK scan_noise_gates FAIL workload seed 1 scan_in random: BENCH
       FAIL, ...; workload seed 1 scan_in zero: BENCH FAIL, ...; workload
       seed 1: outputs differ in 1771 of 4313 samples``

Signoff's own gate-level runs also drive ``scan_in`` at random, since that
is the default. At the top they show nothing about scan, because the slices
are RTL there. At the slice they do, with the same eight chains on noise as
above, but they judge the bench's verdict alone, not the comparison with
``scan_in`` at 0. With this bench, ``signoff run --only gatesim`` of the
slice on its Rev A netlist passed all 24 items, each from three random
starts and from all ones. The configurations carry no ``[[extra_bench]]`` for the
noise. Such an entry would repeat runs that already have it, and signoff's
``bench`` and ``gatesim`` checks do not run it: with one added to a copy of
the top's configuration, ``signoff run --only gatesim`` on the Rev A
netlists ran and passed the twelve runs of the design file alone, each from
three random starts and from all ones.
