Rev B trial: the hold and transition ECO on the Rev A databases
===============================================================

The Rev B stages (``eco/``, ``make eco``) were tried on copies of the
routed slice of run ``slice_eco_timing`` and the routed top of run
``top_scaled_repair``. Every OpenROAD session ran with four threads. The
top's trials read the slice's Rev A views in place of its Rev B views,
which did not exist yet.

Slice
-----

The first trial (``revb_slice_margin5``) repaired the transition limit 5%
beyond 90 ps and went straight from routing to the final database:

.. code-block:: text

   eco: 157 drivers of nets over the transition limit, 63 swapped to SLVT
   [INFO RSZ-0038] Inserted 387 buffers in 222 nets.
   eco: 16 cells sized up in a full row take a cell of their old width
   eco: 392 added, 0 moved, 106 resized, 0 removed of 29417 instances; added and moved 1.33% against 3.0%

Once extracted, setup at SS read -10.6 ps and 4 pins were still over 90 ps,
since the repair had estimated its new nets without wires. A session of
threshold voltage swaps on the extracted wires (9 swaps) then read
+6.2 ps. The stage was split into three sessions on that result, as the
Rev A slice's second repair was, and the slew margin raised to 10%.

The second trial (``revb_slice_trial``, ``make slice-revb-views``) ran the
three sessions, the GDS and the views in 45 minutes. Routing took 1,304
nets up again and ended with no marker, without a DRT-1231:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A
     - ``revb_slice_trial``
   * - setup at SS (Rev B SDC)
     - +11.4 ps
     - +5.0 ps
   * - hold, worst (10 ps uncertainty)
     - -1.5 ps at FF
     - +2.2 ps at FF
   * - pins over 90 ps at SS
     - 777
     - 5
   * - added, moved, resized
     -
     - 609, 0, 187 (2.07% of 29,417 added or moved)
   * - power
     - 96.48 mW
     - 96.55 mW

``signoff run signoff/fidx_slice_revb.toml --out
build/signoff/fidx_slice_revb -j 4`` on it ended ``SIGNOFF FAIL
fidx_slice_revb (not signed off): 28 passed; failed: electrical, record``.
Slack, sdc, frozen (5 of 5), goals, routing, DRC, LVS, equivalence and
gate-level simulation pass. Electrical fails on five pins:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst g_copy[1].g_bank[3].u_ram/u_macro/rclk 0.09766 ns (at most 0.09), g_copy[0].g_bank[2].u_ram/place7950/Y 0.09459 ns (at most 0.09)
   fail slew/func/TT: 1 pins over; worst g_copy[1].g_bank[3].u_ram/u_macro/rclk 0.09258 ns (at most 0.09)

The SRAM clock pin lies 34 um from its buffer, and a ``BUFx24`` SLVT there
gave 90.5 ps in a trial swap, so it needs the Rev A clock tree changed. The
other four are outputs before SRAM pins whose nets the repair estimated
without wires. The record check fails until a run with ``--record`` gives
``runs/signoff.csv`` its rows for ``fidx_slice_revb``.

Top
---

The top's first session was stopped after its repair in both trials. At a
5% margin (``revb_top_margin5``) it swapped 781 drivers to SLVT and still
added 1,213 buffers (4.39% of 27,618 instances). Its detailed routing was
killed (exit 137) in the first iteration, when the machine ran short of
memory beside other routing runs. At 10% (``revb_top_margin10``) it added
1,745 (6.32%).

Of the 849 nets over 90 ps at SS, 677 have two pins and 455 span a slice
outline from one side to the other. A typical one is a broadcast repeater
in the strip driving over ``u_slice_0`` to the next repeater in the row
channel:

.. code-block:: text

   Net net27432
    Wire capacitance: 26.0-26.0
   Driver pins
    wire27440/Y output (BUFx6f_ASAP7_75t_L) (18, 27)
   Load pins
    wire27439/A input (BUFx6f_ASAP7_75t_L) 0.9-1.2 (18, 132)

No row lies between the two, so a buffer that the repair puts on such a net
is legalized into a channel (up to 55 um away), and the ECO can't meet the
limit there within 3%. No Rev B top was routed or signed off.

The top's swap session, ``apply_swaps.tcl``, final session and GDS step
were then run on a copy of the Rev A top (``revb_top_swaps``), with no
first session, to try them and the top's configuration. The swaps alone
(788, none added) brought the pins over 90 ps at SS from 1,533 to 792.
``signoff run signoff/fidx_revb.toml --only timing,frozen,placement,goals``
passed sdc, frozen and placement, and failed slack, clocks and electrical
on Rev A's misses and the 792 pins:

.. code-block:: text

   fail slew/func/SS: 792 pins over; worst wire27439/A 0.2242 ns (at most 0.09), wire27246/A 0.2186 ns (at most 0.09)
   fail hold/func/SS: -0.015288 ns (at least 0), u_slice_0/scan_out[2] to u_broadcast/g_column[0].src[31]$_DFF_P_/SI; 1 of 8908 endpoints miss
   PASS  sdc          23 of 23 items passed, 245 s
