Flat timing with every loaded net annotated
===========================================

Flat timing (``flow/fidx/flat_timing.tcl``) was run again on the final
databases of runs ``slice_eco_timing`` and ``top_scaled_repair``, at SS, TT
and FF in the func and shift modes, one ``sta`` session each, by
``make check-flat-timing`` with three sessions at a time. Each session took
2.5 to 3.5 minutes and under 3 GB.

Cause
-----

Every session of the earlier flat run ended its report with

.. code-block:: text

   Found 980 unannotated drivers.
   Found 0 partially unannotated drivers.

and the script judged only the slacks. With ``-report_unannotated`` the 980
are 927 outputs of the clock tree's dummy loads (``clkload*``, 133 in each
slice copy and 129 in the top), which have no net in either netlist, and the
53 record inputs that the top does not read (``rec_tdata[379:328]`` and
``rec_tlast``). None of them has a load, so no delay was computed without
parasitics, and the earlier figures stand. Neither SPEF gave a warning in
``read_spef``, so every net and pin name of both files matched the final
netlists, escaped names included, and the instance paths ``u_slice_0`` to
``u_slice_5`` of the six ``read_spef -path`` reads were right. Both SPEF
files were extracted in the final stage of their level, after the last ECO.

A session that left out the SPEF of ``u_slice_0`` showed what a wrong path
does: 29,828 more drivers were unannotated and 455 top drivers had networks
that missed their loads inside the slice, and the wire from the broadcast's
column 2 into ``u_slice_0/input10566/A`` read 0.00 ps.

Fix
---

The script now sorts the drivers without parasitics by their loads, lists
them in the report, and fails on any loaded one and on any network that
misses a load. It also fails on a warning from reading the netlists or SPEF
files, and on a SPEF whose ``*DESIGN`` is not its level's, and lists every
failing endpoint. ``make check-demos`` cuts the net ``_0999_`` from a copy of
the slice's SPEF, and the SS shift session then fails with
``loaded nets without parasitics: 6``, one for each copy.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS, ps
     - Failing
     - Hold WNS, ps
     - Failing
     - Worst hold inside a slice, across an edge, top alone, ps
   * - SS func
     - -254.2
     - 61
     - -26.1
     - 1
     - 29.8, -26.1, 6.1
   * - SS shift
     - 679.6
     - 0
     - 22.5
     - 0
     - 37.3, 42.0, 22.5
   * - TT func
     - -39.7
     - 1
     - -14.6
     - 3
     - 18.0, -14.6, -1.7
   * - TT shift
     - 727.1
     - 0
     - 11.2
     - 0
     - 22.4, 24.4, 11.2
   * - FF func
     - 84.9
     - 0
     - -9.0
     - 20
     - 6.3, -9.0, -7.4
   * - FF shift
     - 754.7
     - 0
     - 1.1
     - 0
     - 6.3, 13.3, 1.1

The shift mode passes at every corner, and func fails at all three. At SS,
5 of the 61 setup misses are the test-only paths from ``scan_in`` into the
slices' scan inputs (worst ``scan_in[2]`` to ``u_slice_1/in_tag[14]``,
-254.2 ps). The other 56 are functional: 40 from the slices' ``dr_valid``
into ``u_config`` (23), ``u_arbiter`` (15, worst
``u_arbiter/block_number[14]`` at -39.3 ps) and the index FIFO's
``write_ptr`` (2), and 16 from the broadcast's column 2 into
``u_slice_5/in_src`` (worst -45.3 ps). The hold misses are the slice scan
output into ``u_broadcast/g_column[0].src[31]/SI`` at every corner and 19
record inputs at FF (worst ``rec_tdata[19]``, -7.4 ps).

Not checked
-----------

The check matches names, so a SPEF of the right design and names but from
an older placement would pass it. The SRAM arcs are the typical view with
the 10% derate at every corner.
